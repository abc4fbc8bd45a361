set rcw_mode func
source constraints/rcw_part.sdc
