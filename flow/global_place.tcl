source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/4_grid.odb constraints/$design.sdc $partition_views
set_routing_layers -signal $signal_layers

# A first placement weights the nets by timing but leaves the netlist as it is. With its own repair, the placer
# had built a tree of 1,389 buffers on the top's one tie net and 892 on the partition's, and rebuilt the
# synthesized buffers as inverter pairs, before any constant was tied near its loads.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# At the top (place_with_repair) the constants are then tied by clusters of the first placement's loads, the inner
# buffers of synthesis go, and a second placement runs with the placer's own repair, so that the buffers of wide
# nets are placed with the rest. Placed once and repaired only at the place stage, the top's spine overflowed
# at global routing or left nets that detoured over the partitions beyond the capacitance limit (T13 to T24).
# The partition, whose routing has room, is repaired at the place stage alone.
if {[info exists place_with_repair] && $place_with_repair} {
  source flow/inner_buffers.tcl
  source flow/ties.tcl
  global_placement -timing_driven -density $place_density
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage $build/5_global
