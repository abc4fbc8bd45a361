source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/4_grid.odb constraints/$design.sdc $partition_views
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage $build/5_global
