# Routing of the change's nets alone. The router moves the wires of neighbours and clock trunks too, however
# their wires are marked, so in this scratch session every other net is made a special net with its wires as
# special wires, which the router keeps as they are. Only the change's nets are taken from the scratch DEF
# (flow/eco_splice.py), and the layers above Metal5 stay out of reach.
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach view $partition_views { read_lef [dict get $view lef] }
read_def $build/9_eco_patched.def
set block [ord::get_db_block]

set changed {}
set list [open $build/eco_nets.txt r]
foreach line [split [read $list] "\n"] {
  if {[llength $line] > 0} { dict set changed [lindex $line 0] 1 }
}
close $list

# A branch (eco_branches.txt: net, the gate that it serves, the spare input that it reaches) joins a spare's
# input to a net that keeps every wire. Here the net's wires become fixed wires of the net itself, its other pins
# leave it, and a pin of the scratch session on its Metal3 or Metal4 wire nearest to the spare is the branch's
# other end; flow/eco_splice.py adds the branch's wires to the net's own. The fixed vias over the pins that left
# the net show as shorts in this session alone, and the router ends with those markers left.
set branches {}
set list [open $build/eco_branches.txt r]
foreach line [split [read $list] "\n"] {
  if {[llength $line] == 0} continue
  lassign $line name gate gate_pin load load_pin
  set net [$block findNet $name]
  set spare_pin [[$block findInst $load] findITerm $load_pin]
  if {$net eq "NULL" || [$spare_pin getNet] ne $net} { error "eco route: $load/$load_pin is not on $name" }
  lassign [$spare_pin getAvgXY] found sx sy
  set target ""
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set boxes {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      lappend boxes [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      continue
    }
    set layer [$shape getTechLayer]
    set box [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    lappend boxes $box
    if {[$layer getName] ni {Metal3 Metal4} || max([$shape getDX], [$shape getDY]) < [$block getDefUnits]} continue
    set cx [expr {max([$shape xMin], min($sx, [$shape xMax]))}]
    set cy [expr {max([$shape yMin], min($sy, [$shape yMax]))}]
    set far [expr {abs($cx - $sx) + abs($cy - $sy)}]
    if {$target eq "" || $far < $target_far} { set target $box; set target_far $far }
  }
  if {$target eq ""} { error "eco route: $name has no wire on Metal3 or Metal4 to join" }
  set fixed [odb::dbSWire_create $net ROUTED]
  foreach box $boxes { odb::dbSBox_create $fixed {*}$box NONE }
  odb::dbWire_destroy [$net getWire]
  foreach iterm [$net getITerms] {
    if {$iterm ne $spare_pin} { $iterm disconnect }
  }
  set bterm [odb::dbBTerm_create $net eco_branch_[llength $branches]]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$target
  $bpin setPlacementStatus PLACED
  puts [format "eco route: branch of %s from %s/%s to its wire on %s, %.1f um away" $name $load $load_pin \
    [[lindex $target 0] getName] [expr {$target_far / double([$block getDefUnits])}]]
  lappend branches $name
}
close $list

# The spares' outputs were never routed, so wires of other nets may pass over them and leave the router no
# access point. Nets with a wire on Metal1, Via1 or Metal2 within half a micrometre of such a pin are routed
# again with the change.
set margin [expr {round(0.5 * [$block getDefUnits])}]
set outputs {}
set list [open $build/eco_spares.txt r]
foreach line [split [read $list] "\n"] {
  if {[llength $line] == 0} continue
  foreach iterm [[$block findInst [lindex $line 0]] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    lappend outputs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
close $list

proc near_output {shape} {
  if {[$shape isVia]} {
    set layer [[[$shape getTechVia] getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  if {$layer ni {Metal1 Metal2}} { return 0 }
  foreach box $::outputs {
    lassign $box x0 y0 x1 y1
    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} { return 1 }
  }
  return 0
}

# held nets
set held 0
set freed {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getName] in $branches} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set boxes {}
  set near 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[near_output $shape]} { set near 1; break }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      lappend boxes [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$near} {
    odb::dbWire_destroy $wire
    lappend freed [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes { odb::dbSBox_create $special {*}$box NONE }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [dict size $changed] of the change, [llength $branches] branches and [llength $freed] beside the spares' outputs to route"
set list [open $build/eco_freed.txt w]
foreach name $freed { puts $list $name }
close $list

set_routing_layers -signal Metal2-Metal5
global_route -congestion_report_file $build/logs/9_eco_congestion.rpt
detailed_route -output_drc $build/logs/9_eco_route_drc.rpt -verbose 1
# the held wires go again before the DEF is written, since some of the router's patches are too small to be
# special wires there; flow/eco_splice.py takes only the routed nets from this DEF
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
write_def $build/9_eco_scratch.def
