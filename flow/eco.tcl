# Timing ECO on the routed database, against the corners' own wire loads.
# The flow's repairs see nominal RC, while the sign-off corners take every capacitance 1.12 times (slow, max RC)
# and 0.88 times (fast, min RC). This stage extracts the routed layout, reads a scaled copy at each corner,
# repairs capacitance, slew, setup and hold against them without moving placed cells, legalizes only the new and
# resized cells, and routes again the nets whose pins were added, resized or moved.
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

set clock_tree_built 1
# more hold on a level's outputs to its neighbours than sign-off asks, where a level sets it (constraints/*.sdc)
if {[info exists eco_port_hold_extra]} {
  set ::rcw_port_hold_extra $eco_port_hold_extra
  puts "eco: outputs to the neighbours held to $eco_port_hold_extra ns more hold than sign-off asks"
}
open_stage $build/8_route.odb constraints/$design.sdc $partition_views
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# a copy of a SPEF whose capacitances are scaled through its C_UNIT line; 0 if it has none
proc scaled_spef {source target scale} {
  set input [open $source r]
  set output [open $target w]
  set replaced 0
  while {!$replaced && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set replaced 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  return $replaced
}

proc read_corner_parasitics {prefix} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![scaled_spef $prefix.spef ${prefix}_$corner.spef $scale]} { error "no C_UNIT in $prefix.spef" }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# the cells as routed: master and place of each
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

read_corner_parasitics $build/eco_before
report_corners
report_check_types -max_slew -max_capacitance -violators

remove_fillers
set before [cell_states]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before_nets [$inst getName] [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" || [$net isSpecial] ? [continue] : [$net getName]}
  }]
}
# the route stage's blockages beside wide supply wires hold for the ECO's routes too: without them a rerouted net
# ran 4.89 um beside the top's TopMetal2 strap over 370 um, against the deck's 5 um (TM2.bR, R9)
set wide_blockages [wide_supply_blockages $block $wide_spacing]
puts "eco: [llength $wide_blockages] blockages beside wide supply wires"
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
repair_hold $eco_hold_margin -skip_cell_moves -skip_last_gasp

# only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# nets of every cell that is new, resized or moved, and of removed cells, lose their wires and are routed again
set after [cell_states]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed [llength [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]]
foreach name [dict keys $before] {
  if {[dict exists $after $name]} continue
  foreach net_name [dict get $before_nets $name] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set touched $net_name $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco: %d cells new, resized or moved, %d removed, %d nets routed again" \
  [llength $changed] $removed [dict size $touched]]
global_route -end_incremental

filler_placement $fillers
global_connect
detailed_route -output_drc $build/logs/8_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/logs/8_eco_antenna.rpt]
if {$antennas} {
  repair_antennas $antenna_cell
  global_connect
  detailed_route -output_drc $build/logs/8_eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build/logs/8_eco_antenna.rpt]
}
puts "eco: $antennas antenna violations"
foreach blockage $wide_blockages { odb::dbObstruction_destroy $blockage }

read_corner_parasitics $build/eco_after
report_corners
report_check_types -max_slew -max_capacitance -violators
file delete {*}[glob -nocomplain $build/eco_before*.spef $build/eco_after*.spef]

save_stage $build/8_eco
