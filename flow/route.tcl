source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

set clock_tree_built 1
open_stage $build/7_cts.odb constraints/$design.sdc $partition_views
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
if {[file exists flow/$design/antennas.tcl]} { source flow/$design/antennas.tcl }

# global route
# Cells need spare tracks on the lower layers for their pins, so that reserve is kept where the placer puts logic.
# Regions blocked for it keep only the general reserve: the gap between the bank columns in the partition, and
# the channels between the partitions at the top, which hold no more than a few buffers.
set block [ord::get_db_block]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set die [$block getDieArea]
set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked $box
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set free 1
    foreach box $blocked {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set free 0 }
    }
    if {!$free} continue
    set region [lmap value [list $left $bottom $right $top] { expr {$value / 1e3} }]
    foreach {layer adjustment} $pin_reserve {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
}
# routing blockages beside wide supply wires for as long as routing lasts (wide_supply_blockages, flow/kit.tcl)
set wide_blockages [wide_supply_blockages $block $wide_spacing]
puts "route: [llength $wide_blockages] blockages beside wide supply wires"

global_route -congestion_report_file $build/logs/8_congestion.rpt -verbose

# spare groups against the gcells over capacity within 30 um of their centres
set congested [read_congestion $build/logs/8_congestion.rpt]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $x $y]
}
set crowded 0
set worst 0
dict for {group places} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  set near [congestion_near $congested $x $y [expr {30 * [$block getDbUnitsPerMicron]}]]
  if {$near} { incr crowded }
  set worst [expr {max($worst, $near)}]
}
puts "route: [dict size $groups] spare groups, $crowded of them within 30 um of gcells over capacity (most $worst tracks)"
estimate_parasitics -global_routing
report_corners

# repair on global routes
# Extracted wires load the drivers more than the global routes foretell, so the limits keep a margin.
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
# -skip_last_gasp: no change of the clock tree for setup; the tree stays as built and balanced
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# A level may ask less of hold on global routes (route_hold_margin) and leave the rest to the ECO stage, which
# judges the extracted wires at the corners' RC.
repair_hold [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antennas on global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_corners
report_design_area

# filler and decap cells before detailed routing, so that the routes keep their Metal1 spacing
filler_placement $fillers
global_connect

detailed_route -output_drc $build/logs/8_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/logs/8_antenna.rpt]
if {$antennas} {
  repair_antennas $antenna_cell
  global_connect
  detailed_route -output_drc $build/logs/8_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build/logs/8_antenna.rpt]
}
puts "route: $antennas antenna violations"
foreach blockage $wide_blockages { odb::dbObstruction_destroy $blockage }

save_stage $build/8_route
