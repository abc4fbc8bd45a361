source flow/kit.tcl
source flow/rcw_part/settings.tcl
set build $::env(FLOW_BUILD)

# The partition's TopMetal1 supply straps, drawn on its routed database: north to south on the places of
# flow/partition_straps.txt and out to the block's edge, VSS first, joined to the Metal5 straps below by TopVia1.
# They are the block's only supply pins: the top crosses them with its TopMetal2 straps and joins them by TopVia2,
# and they cover a quarter of TopMetal1, as the kit's density rules ask of the block's GDS. The block routes no
# signal above Metal5, so the straps change no route. Drawn in the grid stage instead, they gave another global
# placement (every placed cell moved) and a worse ECO (hold +0.04 ns in the flow's view against +0.10 ns), so
# they come after routing.
open_stage $build/8_eco.odb constraints/$design.sdc
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins [dict get [read_partition_straps flow/partition_straps.txt] pins]
if {[dict get $pins layer] ne "TopMetal1" || [dict get $pins direction] ne "vertical"} {
  error "straps: the partition's supply pins must run north to south on TopMetal1"
}

# the Metal5 straps stop being pins
set dropped 0
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set layers [lsort -unique [lmap box [$bpin getBoxes] { [$box getTechLayer] getName }]]
      if {$layers ne "Metal5"} { error "straps: a $net pin on $layers" }
      odb::dbBPin_destroy $bpin
      incr dropped
    }
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer TopMetal1 -width [dict get $pins width] -pitch [expr {2 * [dict get $pins step]}] \
  -offset [expr {[dict get $pins first] - [$core xMin] / 1e3}] -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
pdngen

# every strap on its place and of its net, from the block's south edge to its north edge, each a pin, and joined
# to every Metal5 strap of its net that it crosses
set want {}
set step [expr {round([dict get $pins step] * $dbu)}]
set half [expr {round([dict get $pins width] * $dbu) / 2}]
set centre [expr {round([dict get $pins first] * $dbu)}]
for {set index 0} {$centre + $half <= [$die xMax]} {incr index; incr centre $step} {
  lappend want [list $centre [expr {$index % 2 ? "VDD" : "VSS"}]]
}
set found {}
set pin_boxes 0
set crossings 0
set joined 0
foreach net {VDD VSS} {
  set m5 {}
  set cuts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal1"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal5" && [$box getDX] > [$box getDY]} { lappend m5 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      if {$layer ne "TopMetal1"} continue
      if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax] || [$box getDX] != 2 * $half} {
        error [format "straps: a %s TopMetal1 box at %.3f %.3f is no strap across the block" $net \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      }
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] $net]
    }
  }
  set pin_rects {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  foreach strap $found {
    lassign $strap x strap_net
    if {$strap_net ne $net} continue
    if {[list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]] in $pin_rects} { incr pin_boxes }
  }
  foreach strap $found {
    lassign $strap x strap_net
    if {$strap_net ne $net} continue
    foreach span $m5 {
      lassign $span left bottom right top
      if {$left > $x - $half || $right < $x + $half} continue
      incr crossings
      foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        if {$x0 >= $x - $half && $x1 <= $x + $half && $y0 >= $bottom && $y1 <= $top} {
          incr joined
          break
        }
      }
    }
  }
}
if {[lsort -index 0 -integer $found] ne $want} {
  error "straps: TopMetal1 straps [lsort -index 0 -integer $found], wanted $want"
}
if {$pin_boxes != [llength $want] || $joined != $crossings} {
  error "straps: $pin_boxes of [llength $want] straps are pins, $joined of $crossings crossings with Metal5 joined"
}
puts "straps: [llength $found] TopMetal1 supply straps, the block's pins ($dropped Metal5 pins dropped), joined to Metal5 at all $joined crossings"

save_stage $build/8_straps
