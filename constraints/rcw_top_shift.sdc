set rcw_mode shift
source constraints/rcw_top.sdc
