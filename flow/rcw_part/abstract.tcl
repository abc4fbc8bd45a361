source flow/kit.tcl
source flow/rcw_part/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)

# one corner a session, so that each view gets its own clock-to-output
read_views {} [list $corner]
read_db $build/$::env(FLOW_FROM).odb
set rcw_views 1
set clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set_wire_values
if {[file exists $build/$::env(FLOW_FROM).spef]} {
  read_spef $build/$::env(FLOW_FROM).spef
} else {
  estimate_parasitics -placement
}
report_clock_latency

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
