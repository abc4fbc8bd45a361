source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

set clock_tree_built 1
# the routed stage: 8_route, or the last stage after it (8_eco, the timing ECO; 8_straps, the partition's supply straps)
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "8_route"}]
open_stage $build/$routed.odb constraints/$design.sdc $partition_views
set_propagated_clock [all_clocks]

# the database and DEF before extraction, which drops the router's patches
save_stage $build/final

# sign-off views of the layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_corners
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "finish: [check_antennas] antenna violations"
