source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/$::env(FLOW_FROM).odb constraints/$design.sdc $partition_views
set block [ord::get_db_block]
set faults {}

# constrained endpoints
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
if {[string trim $text] ne ""} { lappend faults "unconstrained endpoints:\n$text" }

# macros: inside the core, on the manufacturing grid, in an orientation that the LEF allows, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { lappend faults "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
  set orientation [$inst getOrient]
  if {$orientation in {MX R180} && ![$master getSymmetryX]} { lappend faults "$name is $orientation without X symmetry" }
  if {$orientation in {MY R180} && ![$master getSymmetryY]} { lappend faults "$name is $orientation without Y symmetry" }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
puts "check: [llength $boxes] macros"

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open
      if {$open <= 10} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
if {$open > 10} { lappend faults "[expr {$open - 10}] more supply pins have no supply" }
# the grid is judged before placement, since cells off their rows touch no rail
if {[info exists ::env(FLOW_GRID)]} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "$net: $message" }
  }
}

if {[llength $faults]} {
  foreach fault $faults { puts "check: $fault" }
  error "[llength $faults] faults in $::env(FLOW_FROM)"
}
puts "check: $::env(FLOW_FROM) clean"
