source flow/kit.tcl
source flow/rcw_top/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/3_scan.odb constraints/$design.sdc $partition_views
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 and TopMetal2 straps over the partitions: the partition's GDS draws them too, as its share of these
# layers (flow/partition_straps.txt, flow/fill.py), so the straps run on the centres that it gives in each of the
# four placements, and are widened to its widths over each partition once pdngen has drawn them.
proc read_partition_straps {path} {
  set straps {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    if {[llength $line] != 5 || [lindex $line 1] ni {vertical horizontal}} { error "grid: can't read the straps line '$line'" }
    lassign $line layer direction first step width
    dict set straps $layer [dict create direction $direction first $first step $step width $width]
  }
  close $handle
  return $straps
}

# each strap of one layer over a partition instance: its centre, and its rectangle clipped to the instance (dbu)
proc partition_straps {inst spec dbu} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} { error "grid: [$inst getName] is placed $orient" }
  set vertical [expr {[dict get $spec direction] eq "vertical"}]
  set first [expr {round([dict get $spec first] * $dbu)}]
  set step [expr {round([dict get $spec step] * $dbu)}]
  set half [expr {round([dict get $spec width] * $dbu) / 2}]
  set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
  set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
  set mirrored [expr {$vertical ? $orient in {MY R180} : $orient in {MX R180}}]
  set straps {}
  for {set centre $first} {$centre - $half < $high - $low} {incr centre $step} {
    set a [expr {max(0, $centre - $half)}]
    set b [expr {min($high - $low, $centre + $half)}]
    if {$b <= $a} continue
    if {$mirrored} {
      lassign [list [expr {$high - $centre}] [expr {$high - $b}] [expr {$high - $a}]] middle from to
    } else {
      lassign [list [expr {$low + $centre}] [expr {$low + $a}] [expr {$low + $b}]] middle from to
    }
    if {$vertical} {
      lappend straps [list $middle [list $from [$box yMin] $to [$box yMax]]]
    } else {
      lappend straps [list $middle [list [$box xMin] $from [$box xMax] $to]]
    }
  }
  return $straps
}

set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set part_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcw_part"} { lappend part_insts $inst }
}
set straps [read_partition_straps flow/partition_straps.txt]
set core [$block getCoreArea]
set strap_offsets {}
foreach layer {TopMetal1 TopMetal2} {
  if {![dict exists $straps $layer]} { error "grid: flow/partition_straps.txt gives no $layer" }
  set spec [dict get $straps $layer]
  set step [expr {round([dict get $spec step] * $dbu)}]
  set origin [expr {[dict get $spec direction] eq "vertical" ? [$core xMin] : [$core yMin]}]
  set residues {}
  foreach inst $part_insts {
    set first [lindex [partition_straps $inst $spec $dbu] 0 0]
    lappend residues [expr {($first - $origin) % $step}]
  }
  if {[llength [lsort -unique $residues]] != 1} {
    error "grid: the $layer straps of flow/partition_straps.txt fall on different places in the four partitions ($residues dbu)"
  }
  dict set strap_offsets $layer [expr {[lindex $residues 0] / double($dbu)}]
  puts [format "grid: %s straps %.3f um from the core's edge, %.3f um apart" $layer [dict get $strap_offsets $layer] \
    [dict get $spec step]]
}

# die grid
# TopMetal1 runs north to south over the whole die and TopMetal2 east to west, both in their preferred
# directions, each supply on every second centre of flow/partition_straps.txt. The TopMetal2 buses in the north
# and south margins take the supply taps. The spine's own logic reaches TopMetal1 through Metal4 and Metal5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths [list $bus_width $top_strap_width] \
  -spacings [list $bus_spacing $bus_spacing] -core_offsets [list 10 10 2 2]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $logic_strap_width -pitch $logic_strap_pitch \
  -offset [expr {$logic_strap_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $spine_strap_width -pitch $spine_strap_pitch \
  -offset [expr {$spine_strap_pitch / 4}]
foreach layer {TopMetal1 TopMetal2} {
  add_pdn_stripe -grid core -layer $layer -width $top_strap_width \
    -pitch [expr {2 * [dict get $straps $layer step]}] -offset [dict get $strap_offsets $layer] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are Metal5 straps, which the TopMetal1 straps cross and join by TopVia1.
define_pdn_grid -macro -name partitions -cells rcw_part -halo $partition_halo -grid_over_boundary
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}

pdngen

# Each strap over a partition is widened to the rectangle that the partition's GDS draws; every rectangle must
# find a strap on its centre that runs across the whole partition.
set widened 0
foreach inst $part_insts {
  foreach layer_name {TopMetal1 TopMetal2} {
    set spec [dict get $straps $layer_name]
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[dict get $spec direction] eq "vertical"}]
    foreach strap [partition_straps $inst $spec $dbu] {
      lassign $strap middle rect
      lassign $rect x0 y0 x1 y1
      set found {}
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {$vertical} {
              set fits [expr {[$box xMin] + [$box xMax] == 2 * $middle && [$box yMin] <= $y0 && [$box yMax] >= $y1
                && [$box xMin] >= $x0 && [$box xMax] <= $x1}]
            } else {
              set fits [expr {[$box yMin] + [$box yMax] == 2 * $middle && [$box xMin] <= $x0 && [$box xMax] >= $x1
                && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
            }
            if {$fits} { lappend found $swire }
          }
        }
      }
      if {[llength $found] != 1} {
        error [format "grid: %s strap of %s at %.3f um has %d straps of the top under it" $layer_name \
          [$inst getName] [expr {$middle / double($dbu)}] [llength $found]]
      }
      odb::dbSBox_create [lindex $found 0] $layer $x0 $y0 $x1 $y1 STRIPE
      incr widened
    }
  }
}
puts "grid: $widened straps widened over the partitions"

# supply taps: where the pad ring's straps land on the buses, for the drop analysis
set die [$block getDieArea]
foreach net {VDD VSS} {
  set buses {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDY] != round($bus_width * 1e3)} continue
      lappend buses [expr {([$box yMin] + [$box yMax]) / 2e3}]
    }
  }
  set south_bus [tcl::mathfunc::min {*}$buses]
  set north_bus [tcl::mathfunc::max {*}$buses]
  foreach share $north_taps { puts [format "tap: %s TopMetal2 %.1f %.1f" $net [expr {$share * [$die xMax] / 1e3}] $north_bus] }
  foreach share $south_taps { puts [format "tap: %s TopMetal2 %.1f %.1f" $net [expr {$share * [$die xMax] / 1e3}] $south_bus] }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/4_grid
