source flow/kit.tcl
source flow/rcw_top/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)

# one corner a session, so that each view gets its own clock-to-output
set partition_views [list [dict create lef $part_build/rcw_part.lef $corner $part_build/rcw_part_$corner.lib]]
read_views $partition_views [list $corner]
read_db $build/final.odb

# The views leave the clock ports undriven, because a model writer can count their driving cell into every
# arc. The SDC drives all inputs, so the session reads a copy with the clock ports taken out.
set file [open constraints/$design.sdc]
set text [read $file]
close $file
if {[regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
  error "constraints/$design.sdc has no set_driving_cell on all inputs to take the clock ports from"
}
set views_sdc $build/${design}_views_$corner.sdc
set file [open $views_sdc w]
puts -nonewline $file $text
close $file

set ::env(SIGNOFF_ROLE) $corner
set clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set_wire_values
read_spef $build/final_$corner.spef
report_clock_latency

write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
