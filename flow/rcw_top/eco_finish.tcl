# The changed top's database, netlist and parasitics, from the DEF into which flow/eco_splice.py put the
# change's routes; the reports as at the base's finish stage.
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

set clock_tree_built 1
read_views $partition_views
read_def $build/9_eco_routed.def
read_sdc constraints/$design.sdc
set_wire_values
set_dont_use $dont_use
set_propagated_clock [all_clocks]

save_stage $build/final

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
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "finish: [check_antennas] antenna violations"

# the change's paths
foreach pin {spare_*_sdfrbpq_1/D spare_*_sdfrbpq_1/SCD u_reg_file.access_rdata\[3\]$_DFFE_PP_/D u_reg_file.access_rdata\[9\]$_DFFE_PP_/D u_reg_file.access_rdata\[8\]$_DFFE_PP_/D} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] == 0} continue
  foreach corner {slow fast} {
    report_checks -to $pins -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap} -digits 3
    report_checks -to $pins -path_delay min -scenes $corner -format full_clock_expanded -digits 3
  }
}
