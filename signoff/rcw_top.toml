include = ["signoff/rcw_top.limits.toml", "signoff/rcw_top.common.toml"]

# The kit's extra rules run on one core and take over an hour on a die of this size; a release of over
# 10,000 cells leaves them out too. They run on the top by signoff/rcw_top_drc.toml (make drc-extra), and
# passed on the released layout in run D1 (runs/closure.rst, section Extra DRC rules at the top).
[decks]
extra_rules = false
