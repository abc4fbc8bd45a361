set rcw_mode mbist
source constraints/rcw_part.sdc
