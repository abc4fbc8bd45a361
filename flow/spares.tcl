# Spare cells for later metal-only changes: groups of spare_mix on a checkerboard of spare_pitch over the
# level's rows, each at the least crowded spot near its lattice point, and more groups wherever a register is
# still further than spare_reach (Manhattan) from every group. Inputs go to one tie net a group, which the tie
# clusters cut up; outputs stay open. Only the spares and their ties are legalized, into free sites, so that the
# placed design does not move. The gates are dont_touch for the repairs. The flip-flops stay free, since a
# dont_touch flop stops the tree builder, and their clock pin is tied low, off the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
# groups are placed within nine tenths of the reach, since legalization still moves their cells
set reach [expr {round(0.9 * $spare_reach * $dbu)}]

# the placed design, which stays where it is
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed [$inst getName] }
}

# rows, and the places that no spare may take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [lindex [lindex $rows 0] 3]
set row_height [expr {$row_height - [lindex [lindex $rows 0] 1]}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_inside {x y boxes {margin 0}} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} { return 1 }
  }
  return 0
}

# placed cell area in bins of 20 um, and the registers
set bin [expr {20 * $dbu}]
array set crowd {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {$x / $bin}],[expr {$y / $bin}]
  if {![info exists crowd($key)]} { set crowd($key) 0 }
  set crowd($key) [expr {$crowd($key) + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} { lappend registers [list $x $y] }
}

# Where routes crowd: with spare_by_route, a global route of the placed design gives each spot the congestion of
# the gcells around it, and the placed cell area breaks ties; elsewhere the placed cell area alone serves.
set congested {}
if {[info exists spare_by_route] && $spare_by_route} {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  foreach {layer adjustment} $pin_reserve { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -congestion_report_file $build/logs/6_spare_congestion.rpt
  set congested [read_congestion $build/logs/6_spare_congestion.rpt]
  foreach net [$block getNets] { $net clearGuides }
  puts "spares: [llength $congested] gcells over capacity on the placed design's global routes"
}

proc spare_crowd {x y} {
  global crowd bin congested
  set sum 0.0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
      if {[info exists crowd($key)]} { set sum [expr {$sum + $crowd($key)}] }
    }
  }
  return [expr {1e6 * [congestion_near $congested $x $y [expr {3 * $bin / 2}]] + $sum}]
}

# lattice points with the (column + row) even, so that each group serves a diamond of the pitch
set core [$block getCoreArea]
set sites {}
set step [expr {$pitch / 8}]
set margin [expr {10 * $dbu}]
for {set column 0} {[$core xMin] + $column * $pitch <= [$core xMax]} {incr column} {
  for {set line 0} {[$core yMin] + $line * $pitch <= [$core yMax]} {incr line} {
    if {($column + $line) % 2} continue
    set best ""
    foreach dx {-2 -1 0 1 2} {
      foreach dy {-2 -1 0 1 2} {
        set x [expr {[$core xMin] + $column * $pitch + $dx * $step}]
        set y [expr {[$core yMin] + $line * $pitch + $dy * $step}]
        if {![spare_inside $x $y $rows] || [spare_inside $x $y $blocked $margin]} continue
        set load [spare_crowd $x $y]
        if {$best eq "" || $load < [lindex $best 2]} { set best [list $x $y $load] }
      }
    }
    if {$best ne ""} { lappend sites [lrange $best 0 1] }
  }
}
set lattice [llength $sites]

# more groups where registers are out of reach
proc spare_distance {point sites} {
  lassign $point x y
  set nearest ""
  foreach site $sites {
    set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}
while 1 {
  set far ""
  foreach register $registers {
    if {[spare_distance $register $sites] > $reach} { set far $register; break }
  }
  if {$far eq ""} break
  lappend sites $far
}

# the groups
set tie_low [lindex $tie_low 0]
set tie_high [lindex $tie_high 0]
set group 0
set made 0
set spare_gates {}
set spare_ties {}
foreach site $sites {
  incr group
  lassign $site x y
  set low_tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low] tie_spare_${group}_low]
  lappend spare_ties $low_tie
  set high_tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_high] tie_spare_${group}_high]
  set low_net [odb::dbNet_create $block tie_spare_${group}_low_net]
  set high_net [odb::dbNet_create $block tie_spare_${group}_high_net]
  foreach {tie net} [list $low_tie $low_net $high_tie $high_net] {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
  set offset 0
  foreach kind $spare_mix {
    set master [[ord::get_db] findMaster $kind]
    set name spare_${group}_[string map {sg13g2_ {}} $kind]
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} { $iterm connect $high_net } else { $iterm connect $low_net }
    }
    $inst setLocation [expr {$x + $offset % (40 * $dbu)}] [expr {$y + ($offset / (40 * $dbu)) * $row_height}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    if {![regexp {^sg13g2_s?df} $kind]} { lappend spare_gates $name }
    incr made
  }
}

puts [format "spares: %d cells in %d groups, %d of them on the lattice of %.0f um" $made $group $lattice $spare_pitch]

# ties by clusters, then only the new cells into free sites
tie_constants $tie_fanout $spare_ties
set placed [lmap name $placed { set inst [$block findInst $name]; expr {$inst eq "NULL" ? [continue] : $inst} }]
foreach inst $placed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
set_dont_touch [get_cells $spare_gates]
