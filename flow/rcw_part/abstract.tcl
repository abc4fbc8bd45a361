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
  # The abstract blocks every layer that the block draws over its whole outline, TopMetal1 and TopMetal2 too,
  # which hold only the supply straps: those layers and their vias keep only the pins, so that the top's routes
  # can cross the block between the straps, as the plan has them.
  write_abstract_lef -bloat_occupied_layers $build/$design.raw.lef
  set handle [open $build/$design.raw.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obs 0
  set skipping 0
  set dropped 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} { set in_obs 1 }
    if {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      set skipping [expr {$layer in {TopVia1 TopMetal1 TopVia2 TopMetal2}}]
      if {$skipping} { incr dropped }
    }
    if {$in_obs && $words eq "END"} { set in_obs 0; set skipping 0 }
    if {!$skipping} { lappend kept $line }
  }
  if {$dropped != 2} { error "abstract: expected the blockages of TopMetal1 and TopMetal2, dropped $dropped layers" }
  set handle [open $build/$design.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "abstract: $dropped layers' blockages over the whole block dropped"
}
