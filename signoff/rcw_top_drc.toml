# The top with the kit's extra DRC rules, for a run of the drc check alone (make drc-extra): the same
# settings as signoff/rcw_top.toml under a name of its own, so that its open items in signoff/pending
# (keys rcw_top_drc:...) are not items of the top's whole and release runs, and more time for each tool,
# since the extra rules run on one core.
name = "rcw_top_drc"
include = ["signoff/rcw_top.limits.toml", "signoff/rcw_top.common.toml"]
patience = 4

[decks]
extra_rules = true
