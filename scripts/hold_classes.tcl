# Hold paths of a saved stage by class, at one corner.
# Reads HOLD_DB (a stage database) of the level FLOW_LEVEL at the corner HOLD_CORNER (default fast), times it on
# placement estimates (or HOLD_SPEF), and sorts every end whose hold slack is under HOLD_LIMIT (default 0.25 ns)
# into a class: the kind of pin that it ends at (scan data SCD, data D, other register pins, output port,
# partition pin, memory pin) and the module of its register. For each class it prints the count of ends under
# each margin, the worst slack, and the means of the launch-to-capture clock skew, of the data delay and of the
# common clock path that the timer credits (CRPR). With HOLD_PATHS it also writes one line an end to that file.
# A class whose line cannot be formed stops the script with an error, so that no end is left out of the table.
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 0.25}]
set margins {0.05 0.10 0.15 0.20}

set views [lmap view $partition_views { dict create lef [dict get $view lef] $corner [dict get $view $corner] }]
read_views $views [list $corner]
read_db $::env(HOLD_DB)
set clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
set_wire_values
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

proc module_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> module]} { return $module }
  return (top)
}

# class of an end pin: its kind and its module
proc end_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} $name {} base
    return [list port $base]
  }
  set inst [get_property $pin instance]
  set cell [get_property [get_property $inst liberty_cell] name]
  set port [get_property [get_property $pin liberty_port] name]
  if {[string match rcw_part* $cell]} { return [list partition [regsub {\[[0-9]+\]$} $port {}]] }
  if {[string match RM_* $cell]} { return [list memory [regsub {\[[0-9]+\]$} $port {}]] }
  set kind [expr {$port in {SCD D} ? $port : "other"}]
  return [list $kind [module_of [get_full_name $inst]]]
}

# clock arrival at a register's clock pin, or 0 at a port
proc clock_arrival {pin which} {
  if {[get_property $pin is_port]} { return 0.0 }
  set inst [get_property $pin instance]
  foreach name {CLK GATE A_CLK} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $clock_pin]} { return [get_property $clock_pin arrival_${which}_rise] }
  }
  return 0.0
}

set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
puts [format "hold: %d ends under %.2f ns at the %s corner" [llength $ends] $limit $corner]

set keys {}
set lines {}
foreach end $ends {
  set slack [get_property $end slack]
  set end_pin [get_property $end endpoint]
  set start_pin [get_property $end startpoint]
  set key [join [end_class $end_pin] " "]
  set launch [clock_arrival $start_pin min]
  set capture [clock_arrival $end_pin min]
  set data [expr {[get_property $end arrival] - $launch}]
  set skew [expr {[get_property $start_pin is_port] || [get_property $end_pin is_port] ? 0.0 : $capture - $launch}]
  if {![info exists count($key)]} {
    lappend keys $key
    set count($key) 0
    set worst($key) 1e9
    set sum_skew($key) 0.0
    set sum_data($key) 0.0
    set deficit($key) 0.0
    foreach m $margins { set under($key,$m) 0 }
  }
  incr count($key)
  set worst($key) [expr {min($worst($key), $slack)}]
  set sum_skew($key) [expr {$sum_skew($key) + $skew}]
  set sum_data($key) [expr {$sum_data($key) + $data}]
  set deficit($key) [expr {$deficit($key) + max(0.0, $hold_margin - $slack)}]
  foreach m $margins { if {$slack < $m} { incr under($key,$m) } }
  lappend lines [format "%-10s %-24s slack %7.3f skew %7.3f data %7.3f  %s <- %s" {*}$key $slack $skew $data \
    [get_full_name $end_pin] [get_full_name $start_pin]]
}

# table: ends under each margin, worst slack, mean skew and data delay, and the delay that the flow's margin asks
puts [format "%-10s %-24s %6s %s %7s %7s %7s %9s" kind module ends \
  [join [lmap m $margins { format "<%.2f" $m }] " "] worst skew data "need@[format %.2f $hold_margin]"]
foreach key [lsort -command {apply {{a b} { expr {$::count($b) - $::count($a)} }}} $keys] {
  puts [format "%-10s %-24s %6d %s %7.3f %7.3f %7.3f %9.2f" {*}$key $count($key) \
    [join [lmap m $margins { format "%5d" $under($key,$m) }] " "] $worst($key) \
    [expr {$sum_skew($key) / $count($key)}] [expr {$sum_data($key) / $count($key)}] $deficit($key)]
}
if {[info exists ::env(HOLD_PATHS)]} {
  set file [open $::env(HOLD_PATHS) w]
  puts $file [join $lines \n]
  close $file
}
