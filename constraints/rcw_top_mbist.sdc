set rcw_mode mbist
source constraints/rcw_top.sdc
