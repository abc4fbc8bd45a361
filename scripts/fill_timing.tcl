# Worst setup and hold of a level at the slow and fast corners, on its own extraction without and with the fill.
# The fill is drawn in the GDS alone, so the database that the sign-off command extracts has none. Here every
# fill rectangle of FILL_BOXES (scripts/fill_boxes.py) joins one grounded net, which gives the most capacitance
# that floating fill can add, and the layout is extracted again with the same rules as the finish stage.
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)
set out $::env(FILL_OUT)

open_stage $build/final.odb constraints/$design.sdc $partition_views
set clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

proc worst {corner delay} {
  with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3 }
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
  if {![llength $slacks]} { error "fill timing: no $delay slack at $corner" }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
}

proc report_worst {label} {
  set result {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      dict set result $corner $check [worst $corner $delay]
    }
  }
  return $result
}

# without fill
read_spef $build/final.spef
set before [report_worst before]

# fill as one grounded net
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [odb::dbNet_create $block fill_ground]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
set handle [open $::env(FILL_BOXES)]
set count 0
while {[gets $handle line] >= 0} {
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "fill timing: no layer $name" }
  odb::dbSBox_create $wire $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] FILLWIRE
  incr count
}
close $handle
if {!$count} { error "fill timing: no fill in $::env(FILL_BOXES)" }
puts "fill timing: $count fill rectangles on net fill_ground"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_fill.spef
read_spef $out/${design}_fill.spef
set after [report_worst after]

set handle [open $out/$design.result w]
foreach corner {slow fast} {
  foreach check {setup hold} {
    set line [format "%s %s %s without fill %.3f with fill %.3f change %+.3f" $design $corner $check \
      [dict get $before $corner $check] [dict get $after $corner $check] \
      [expr {[dict get $after $corner $check] - [dict get $before $corner $check]}]]
    puts "fill timing: $line"
    puts $handle $line
  }
}
close $handle
