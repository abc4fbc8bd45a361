# The changed top with the kit's extra DRC rules, for a run of the drc check alone (make drc-extra-eco): the
# same settings as signoff/rcw_top_eco.toml, with more time for each tool, since the extra rules run on one core.
name = "rcw_top_eco"
include = ["signoff/rcw_top.limits.toml", "signoff/rcw_top.common.toml"]
design = "designs/rcw_top_eco.json"
patience = 4

[files]
synth = "build/eco/rcw_top/1_synth/rcw_top.v"
def = "build/rcw_top_eco/final.def"
gds = "build/rcw_top_eco/final.gds"

[decks]
density = true
extra_rules = true
