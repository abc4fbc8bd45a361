set rcw_mode func
source constraints/rcw_top.sdc
