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

# TopMetal1 and TopMetal2 over the partitions (flow/partition_straps.txt): each partition's supply pins are its
# own TopMetal1 straps, and its GDS holds bands of TopMetal2 fill between the places of the top's TopMetal2 straps.
# The top's straps run on the centres that the file gives in each of the four placements, so that its TopMetal2
# straps cross the partitions between the bands and meet the partitions' straps, and its TopMetal1 straps run on
# the partitions' centres beyond them.
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set part_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcw_part"} { lappend part_insts $inst }
}
set straps [read_partition_straps flow/partition_straps.txt]
set core [$block getCoreArea]
set strap_offsets {}
foreach kind {pins top} layer {TopMetal1 TopMetal2} direction {vertical horizontal} {
  set spec [dict get $straps $kind]
  if {[dict get $spec layer] ne $layer || [dict get $spec direction] ne $direction} {
    error "grid: flow/partition_straps.txt gives $kind on [dict get $spec layer] [dict get $spec direction]"
  }
  set step [expr {round([dict get $spec step] * $dbu)}]
  set origin [expr {$direction eq "vertical" ? [$core xMin] : [$core yMin]}]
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
if {[dict get $straps top width] != $top_strap_width} {
  error "grid: flow/partition_straps.txt gives the top's TopMetal2 straps [dict get $straps top width] um, the grid $top_strap_width um"
}

# die grid
# TopMetal1 runs north to south over the whole die and TopMetal2 east to west, both in their preferred
# directions, each supply on every second centre of flow/partition_straps.txt. The TopMetal2 buses in the north
# and south margins take the supply taps. The spine's own logic reaches TopMetal1 through Metal4 and Metal5 straps.
# The ring stands 10 um off the core on the east, as on the west: with 2 um there, pdngen cut the northern inner
# bus over the partitions, whose abstracts now block TopMetal2, and dropped it as floating (PDN-0200).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths [list $bus_width $top_strap_width] \
  -spacings [list $bus_spacing $bus_spacing] -core_offsets [list 10 10 10 2]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $logic_strap_width -pitch $logic_strap_pitch \
  -offset [expr {$logic_strap_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $spine_strap_width -pitch $spine_strap_pitch \
  -offset [expr {$spine_strap_pitch / 4}]
foreach layer {TopMetal1 TopMetal2} {
  add_pdn_stripe -grid core -layer $layer -width $top_strap_width \
    -pitch [expr {2 * [dict get $straps [expr {$layer eq "TopMetal1" ? "pins" : "top"}] step]}] \
    -offset [dict get $strap_offsets $layer] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps across them, and their GDS holds bands of TopMetal2 fill, which their
# abstracts block. pdngen's macro grid refuses to join the pins from TopMetal2 straps over a partition (PDN-0006:
# the fill's blockages lie across the pins), and such straps between the bands took a fifth of the top's
# TopMetal2 routing room, so that global routing failed (T61b). The top therefore draws no supply metal over a
# partition: TopMetal2 blockages over each partition, for as long as pdngen runs, keep its TopMetal2 straps off
# them, and pdngen stops its TopMetal1 straps short of the partitions' straps, which it takes for obstructions.
# Each partition strap then gets a piece of the top's strap width from the partition's edge, 1 um into the
# strap, to the nearest piece of the top's strap on its centre beyond each end, which must carry the same net
# (TopMetal1 starts with VSS in the partition, as the top's pattern gives), and both ends must find one. Where
# a partition's edge lies on the core's, the piece runs to the nearest bus of its net in the margin instead.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
# The blockages stop 10 um inside the partitions' northern and southern edges, clear of the ring's buses.
set inset [expr {round(10.0 * $dbu)}]
set keep_off {}
foreach inst $part_insts {
  set box [$inst getBBox]
  lappend keep_off [odb::dbObstruction_create $block $tm2 [$box xMin] [expr {[$box yMin] + $inset}] [$box xMax] \
    [expr {[$box yMax] - $inset}]]
}

pdngen

foreach obstruction $keep_off { odb::dbObstruction_destroy $obstruction }
set pin_spec [dict get $straps pins]
# the buses of the ring on TopMetal2 and the via array that pdngen draws where a TopMetal1 strap crosses one
set ring_wires [dict create VDD {} VSS {}]
set bus_via {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getDY] != round($bus_width * $dbu)} continue
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $tm1 && [$via getTopLayer] eq $tm2
            && [$wire getDX] == round($top_strap_width * $dbu)} { set bus_via $via }
      } elseif {[$wire getTechLayer] eq $tm2} {
        dict lappend ring_wires $net $wire
      }
    }
  }
}
if {$bus_via eq ""} { error "grid: pdngen drew no TopVia2 array where a TopMetal1 strap crosses a bus" }
set bus_joins 0
set joined 0
set bridges 0
set half [expr {round($top_strap_width * $dbu) / 2}]
set overlap [expr {round(1.0 * $dbu)}]
foreach inst $part_insts {
  set box [$inst getBBox]
  set index 0
  foreach strap [partition_straps $inst $pin_spec $dbu] {
    lassign $strap middle rect
    lassign $rect x0 y0 x1 y1
    set want [expr {$index % 2 ? "VDD" : "VSS"}]
    incr index
    set below {}
    set above {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $tm1 || [$wire xMin] + [$wire xMax] != 2 * $middle} continue
          if {[$wire yMax] <= $y0} {
            if {$below eq "" || [$wire yMax] > [lindex $below 0]} { set below [list [$wire yMax] $net $swire] }
          } elseif {[$wire yMin] >= $y1} {
            if {$above eq "" || [$wire yMin] < [lindex $above 0]} { set above [list [$wire yMin] $net $swire] }
          } else {
            error [format "grid: the top's %s TopMetal1 strap runs over the %s strap of %s at %.3f um" $net $want \
              [$inst getName] [expr {$middle / double($dbu)}]]
          }
        }
      }
    }
    foreach side [list $below $above] direction {-1 1} {
      if {$side eq ""} {
        # At the die's margin the partition's edge lies on the core's and the top's straps end at the ring: the
        # piece then runs to the far edge of the nearest bus of its net and joins it by TopVia2.
        set bus {}
        foreach wire [dict get $ring_wires $want] {
          if {[$wire xMin] > $middle - $half || [$wire xMax] < $middle + $half} continue
          if {$direction > 0 && [$wire yMin] >= $y1 && ($bus eq "" || [$wire yMin] < [$bus yMin])} { set bus $wire }
          if {$direction < 0 && [$wire yMax] <= $y0 && ($bus eq "" || [$wire yMax] > [$bus yMax])} { set bus $wire }
        }
        if {$bus eq ""} {
          error [format "grid: the %s strap of %s at %.3f um finds no strap or bus of the top beyond its %s end" $want \
            [$inst getName] [expr {$middle / double($dbu)}] [expr {$direction < 0 ? "south" : "north"}]]
        }
        set swire [lindex [[$block findNet $want] getSWires] 0]
        set end [expr {$direction > 0 ? [$bus yMax] : [$bus yMin]}]
        odb::dbSBox_create $swire $bus_via $middle [expr {([$bus yMin] + [$bus yMax]) / 2}] STRIPE
        set side [list $end $want $swire]
        incr bus_joins
      }
      lassign $side end net swire
      if {$net ne $want} {
        error [format "grid: the top's TopMetal1 strap at %.3f um beside %s is %s, the partition's %s" \
          [expr {$middle / double($dbu)}] [$inst getName] $net $want]
      }
      if {$direction < 0} {
        odb::dbSBox_create $swire $tm1 [expr {$middle - $half}] $end [expr {$middle + $half}] [expr {$y0 + $overlap}] STRIPE
      } else {
        odb::dbSBox_create $swire $tm1 [expr {$middle - $half}] [expr {$y1 - $overlap}] [expr {$middle + $half}] $end STRIPE
      }
      incr bridges
    }
    incr joined
  }
  # no other supply metal of the top over the partition
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax] || [$wire yMax] <= [$box yMin] + $overlap
            || [$wire yMin] >= [$box yMax] - $overlap} continue
        error [format "grid: the top draws %s %s over %s at %.3f %.3f" $net \
          [expr {[$wire isVia] ? "a via" : [[$wire getTechLayer] getName]}] [$inst getName] \
          [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}]]
      }
    }
  }
}
puts "grid: $joined partition straps joined to the top's TopMetal1 straps by $bridges pieces at their ends, $bus_joins of them to a bus"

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
