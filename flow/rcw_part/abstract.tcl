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
  # The abstract blocks every layer that the block draws over its whole outline, TopMetal1 too, which holds only
  # the supply straps: TopMetal1 (and TopVia1, if blocked) keep only the pins, so that the top's routes cross the block between
  # them. TopMetal2, which the database does not draw, gets the bands of the GDS's TopMetal2 fill
  # (flow/partition_straps.txt, flow/fill.py) with the space that the router must keep beside wide metal there
  # ($fill_band_space um in all), so that the top's wires keep off the fill.
  write_abstract_lef -bloat_occupied_layers $build/$design.raw.lef
  set handle [open $build/$design.raw.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set fill [dict get [read_partition_straps flow/partition_straps.txt] fill]
  if {[dict get $fill layer] ne "TopMetal2" || [dict get $fill direction] ne "horizontal"} {
    error "abstract: the partition's fill bands must run east to west on TopMetal2"
  }
  set bands {}
  set centre [dict get $fill first]
  set height [expr {[$die dy] / double($dbu)}]
  while {$centre - [dict get $fill width] / 2 < $height} {
    set y0 [expr {max([dict get $fill inset], $centre - [dict get $fill width] / 2) - $fill_band_space}]
    set y1 [expr {min($height - [dict get $fill inset], $centre + [dict get $fill width] / 2) + $fill_band_space}]
    lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $y0 [expr {[$die dx] / double($dbu)}] $y1]
    set centre [expr {$centre + [dict get $fill step]}]
  }
  set kept {}
  set in_obs 0
  set skipping 0
  set dropped {}
  set added 0
  foreach line $lines {
    set words [string trim $line]
    if {$in_obs && $words eq "END"} {
      if {$added} { error "abstract: two obstruction sections" }
      lappend kept "    LAYER TopMetal2 ;" {*}$bands
      set added 1
      set in_obs 0
      set skipping 0
    }
    if {$words eq "OBS"} { set in_obs 1 }
    if {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
      if {$layer eq "TopMetal2"} { error "abstract: the block draws TopMetal2" }
      set skipping [expr {$layer in {TopVia1 TopMetal1}}]
      if {$skipping} { lappend dropped $layer }
    }
    if {!$skipping} { lappend kept $line }
  }
  if {"TopMetal1" ni $dropped || !$added} {
    error "abstract: expected the blockage of TopMetal1, dropped '$dropped'"
  }
  set handle [open $build/$design.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "abstract: blockages of [join $dropped { and }] over the whole block dropped, [llength $bands] TopMetal2 bands added"
}
