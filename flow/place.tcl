source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/5_stitch.odb constraints/$design.sdc $partition_views
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

source flow/inner_buffers.tcl

# a buffer at every port, then constants, electrical repair and setup on ideal clocks
buffer_ports -inputs -outputs
if {[file exists flow/$design/ports.tcl]} { source flow/$design/ports.tcl }
source flow/ties.tcl
repair_design
repair_timing -setup -setup_margin 0.0

detailed_placement
source flow/spares.tcl
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

save_stage $build/6_place
