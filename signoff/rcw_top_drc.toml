# The top with the kit's extra DRC rules, for a run of the drc check alone (make drc-extra): the same
# settings as signoff/rcw_top.toml, and more time for each tool, since the extra rules run on one core.
# Run D1 (runs/closure.rst) passed with it on the released layout: 862 rules in 3,899 s, with -j 4.
name = "rcw_top"
include = ["signoff/rcw_top.limits.toml", "signoff/rcw_top.common.toml"]
patience = 4

[decks]
extra_rules = true
