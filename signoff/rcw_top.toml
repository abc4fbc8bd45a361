include = ["signoff/rcw_top.limits.toml", "signoff/rcw_top.common.toml"]
design = "designs/rcw_top.json"

[files]
synth = "build/rcw_top/1_synth/rcw_top.v"
def = "build/rcw_top/final.def"
gds = "build/rcw_top/final.gds"

# The kit's extra rules run on one core and take over an hour on a die of this size; a release of over
# 10,000 cells leaves them out too. They run on the top by signoff/rcw_top_drc.toml (make drc-extra), and
# passed on the layout of release 1.2 in run D3 (runs/closure.rst, section Extra DRC rules on release 1.2),
# as on release 1.1's in D2 and release 1.0's in D1.
[decks]
density = true
extra_rules = false
