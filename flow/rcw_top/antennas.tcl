# The partition's abstract has no antenna figures, so the router cannot see the gates behind its inputs or the
# drivers behind its outputs. A diode goes beside each partition input and beside each gate that a partition drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0

proc place_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master block_antenna_$diodes]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

# A net whose pins all lie within antenna_reach (um) of each other cannot carry enough metal on one layer to
# reach the antenna ratio, and gets none.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] { return Inf }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1e3}
}

set short_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rcw_part"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[net_span $net] < $antenna_reach} { incr short_nets; continue }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { place_diode $net $x $y }
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
      set box [[$load getInst] getBBox]
      place_diode $net [$box xMin] [$box yMin]
    }
  }
}
puts "route: $diodes antenna diodes beside the partitions; $short_nets partition pins on nets shorter than $antenna_reach um get none"
global_connect
detailed_placement
