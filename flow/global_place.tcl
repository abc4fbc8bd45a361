source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/4_grid.odb constraints/$design.sdc $partition_views
set_routing_layers -signal $signal_layers

# Timing weights the nets, but the netlist stays as it is: with its own repair, the placer had built buffer trees
# on the constants, the scan enable and every wide net before the ports were buffered and the chains stitched,
# and rebuilt the synthesized buffers as inverter pairs (6,207 cells at the top of release 1.1). The place stage
# repairs on the spread cells instead.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage $build/5_global
