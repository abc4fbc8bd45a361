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

# TopMetal1 and TopMetal2 straps: the partition's supply pins are its own straps on these layers
# (flow/partition_straps.txt, flow/rcw_part/grid.tcl), so the top's straps run on the centres that it gives in each
# of the four placements, meet them at the partitions' edges and lie on them over the partitions.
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

pdngen

# partitions
# A partition joins its own TopMetal1 and TopMetal2 straps to its Metal5 by its own vias, and pdngen stops the
# top's straps short of the partitions, whose straps it takes for obstructions. Each partition strap therefore
# gets a piece of the top's strap width from the partition's edge, 1 um into the strap, to the nearest piece of
# the top's strap on its centre beyond each end, which must carry the same net (TopMetal1 starts with VSS in
# the partition, TopMetal2 with VDD), and at least one end must find one.
set joined 0
set bridges 0
set half [expr {round($top_strap_width * $dbu) / 2}]
set overlap [expr {round(1.0 * $dbu)}]
foreach inst $part_insts {
  foreach layer_name {TopMetal1 TopMetal2} first_net {VSS VDD} other_net {VDD VSS} {
    set spec [dict get $straps $layer_name]
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[dict get $spec direction] eq "vertical"}]
    set index 0
    foreach strap [partition_straps $inst $spec $dbu] {
      lassign $strap middle rect
      lassign $rect x0 y0 x1 y1
      set want [expr {$index % 2 ? $other_net : $first_net}]
      incr index
      # along the strap: the partition spans low..high; the top's pieces on the same centre
      lassign [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}] low high
      set below {}
      set above {}
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {$vertical} {
              if {[$box xMin] + [$box xMax] != 2 * $middle} continue
              lassign [list [$box yMin] [$box yMax]] from to
            } else {
              if {[$box yMin] + [$box yMax] != 2 * $middle} continue
              lassign [list [$box xMin] [$box xMax]] from to
            }
            if {$to <= $low} {
              if {$below eq "" || $to > [lindex $below 0]} { set below [list $to $net $swire] }
            } elseif {$from >= $high} {
              if {$above eq "" || $from < [lindex $above 0]} { set above [list $from $net $swire] }
            } elseif {$net ne $want} {
              error [format "grid: the top's %s %s strap runs over the %s strap of %s at %.3f um" $net $layer_name \
                $want [$inst getName] [expr {$middle / double($dbu)}]]
            }
          }
        }
      }
      set ends 0
      foreach side [list $below $above] direction {-1 1} {
        if {$side eq ""} continue
        lassign $side end net swire
        if {$net ne $want} {
          error [format "grid: the top's %s strap at %.3f um beside %s is %s, the partition's %s" $layer_name \
            [expr {$middle / double($dbu)}] [$inst getName] $net $want]
        }
        if {$direction < 0} {
          set span [list $end [expr {$low + $overlap}]]
        } else {
          set span [list [expr {$high - $overlap}] $end]
        }
        lassign $span from to
        if {$vertical} {
          odb::dbSBox_create $swire $layer [expr {$middle - $half}] $from [expr {$middle + $half}] $to STRIPE
        } else {
          odb::dbSBox_create $swire $layer $from [expr {$middle - $half}] $to [expr {$middle + $half}] STRIPE
        }
        incr bridges
        incr ends
      }
      if {!$ends} {
        error [format "grid: the %s strap of %s at %.3f um finds no strap of the top beyond its ends" $layer_name \
          [$inst getName] [expr {$middle / double($dbu)}]]
      }
      incr joined
    }
  }
}
puts "grid: $joined partition straps joined to the top's straps by $bridges pieces"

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
