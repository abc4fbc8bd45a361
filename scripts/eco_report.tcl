# Timing of the metal-only change on the changed top, in func mode: the worst paths through each net of the
# change with the arrival at every pin, and the hold at every sink of the clock leaf that the new register
# joined, which must keep 0.05 ns.
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

set clock_tree_built 1
open_stage $build/final.odb constraints/$design.sdc $partition_views
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set changed {}
set list [open $build/eco_nets.txt r]
foreach line [split [read $list] "\n"] {
  if {[llength $line] > 0 && ![string match tie_* [lindex $line 0]]} { lappend changed [lindex $line 0] }
}
close $list
# nets that keep their wires and gain a branch
set list [open $build/eco_branches.txt r]
foreach line [split [read $list] "\n"] {
  if {[llength $line] > 0} { lappend changed [lindex $line 0] }
}
close $list

# paths through the change's nets, slow corner for setup and fast for hold
foreach name $changed {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {$driver eq "" || [string match clknet_* $name]} continue
  puts "eco report: net $name"
  report_checks -through $driver -path_delay max -scenes slow -fields {input_pin slew cap} -digits 3
  report_checks -through $driver -path_delay min -scenes fast -fields {input_pin} -digits 3
}

# the clock leaf: its sinks' hold at the fast corner, and its insertion at both
set leaf [get_nets [lsearch -inline $changed clknet_*]]
set worst ""
foreach sink [get_pins -of_objects $leaf -filter "direction==input"] {
  set inst [get_cells -of_objects $sink]
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin name] ni {D SCD}} continue
    set slack [get_property $pin slack_min]
    puts [format "eco report: leaf sink %s/%s hold slack %s" [get_full_name $inst] [get_property $pin name] $slack]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
}
puts "eco report: worst hold at the leaf's sinks $worst"
report_clock_latency -scenes slow
report_clock_latency -scenes fast
if {$worst eq "" || $worst < 0.05} { error "eco report: the leaf's sinks keep less than 0.05 ns of hold" }
