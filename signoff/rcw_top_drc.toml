# The top with the kit's extra DRC rules, for a run of the drc check alone (make drc-extra): the same
# settings as signoff/rcw_top.toml, and more time for each tool, since the extra rules run on one core.
# Runs D1, D2 and D3 (runs/closure.rst) passed with it on the layouts of releases 1.0, 1.1 and 1.2: 862 rules
# in 3,899 s with -j 4, and in 2,272 s and 3,046 s with -j 6.
name = "rcw_top"
include = ["signoff/rcw_top.limits.toml", "signoff/rcw_top.common.toml"]
design = "designs/rcw_top.json"
patience = 4

[files]
synth = "build/rcw_top/1_synth/rcw_top.v"
def = "build/rcw_top/final.def"
gds = "build/rcw_top/final.gds"

[decks]
density = true
extra_rules = true
