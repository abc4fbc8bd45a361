set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_LIMIT)] ? $::env(FLAT_INSERTION_LIMIT) : 5.1}]
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 0.8}]
file mkdir $out
set result $out/${mode}_$corner.result
file delete -force $result

set faults {}
proc fail {text} {
  lappend ::faults $text
  puts "flat: $::mode $::corner: $text"
}

# Every session ends in a result file, so a missing one means the session itself broke.
proc finish {line} {
  set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
  set file [open $::result w]
  puts $file "$line $verdict"
  if {[info exists ::library_source]} { puts $file "  libraries: $::library_source" }
  if {[info exists ::port_slacks]} { puts $file "  ports: [join $::port_slacks {, }]" }
  foreach fault $::faults { puts $file "  $fault" }
  close $file
  puts "flat: $line $verdict"
  exit 0
}

# inputs
# The signed figures read the platform's cell and memory libraries, the ones that the flow and the sign-off command
# read (FLAT_LIBRARIES=platform, the default). FLAT_LIBRARIES=kit reads the kit's own copies instead, a later
# revision of the cell library, as a cross-check.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set library_source [expr {[info exists ::env(FLAT_LIBRARIES)] ? $::env(FLAT_LIBRARIES) : "platform"}]
set library_names [dict get {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib}
  typical {sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib}
} $corner]
switch $library_source {
  platform { set libraries [lmap name $library_names { string cat $platform/lib/ [file tail $name] }] }
  kit { set libraries [lmap name $library_names { string cat $kit/ $name }] }
  default { fail "FLAT_LIBRARIES is $library_source, not platform or kit"; set libraries {} }
}
puts "flat: libraries from the $library_source: [join $libraries {, }]"
set corner_name [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set inputs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef \
  {*}$libraries \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) \
  constraints/rcw_top_$mode.sdc]
foreach input $inputs {
  if {![file readable $input]} { fail "missing input $input" }
}
if {[llength $faults]} { finish "$mode $corner not run" }

# The flow extracts nominal RC only. The corner's RC is made by scaling every capacitance of a copy through its
# C_UNIT line, by 1.12 for max RC and 0.88 for min RC, which is how the sign-off command derives its IHP corners;
# the typical corner takes the nominal RC.
set cap_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
proc scaled_spef {source target scale} {
  set input [open $source r]
  set output [open $target w]
  set replaced 0
  while {!$replaced && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set replaced 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  return $replaced
}
set top_spef $out/rcw_top_$corner.spef
set part_spef $out/rcw_part_$corner.spef
if {![scaled_spef $::env(FLAT_TOP_SPEF) $top_spef $cap_scale]} { fail "no C_UNIT in $::env(FLAT_TOP_SPEF)" }
if {![scaled_spef $::env(FLAT_PART_SPEF) $part_spef $cap_scale]} { fail "no C_UNIT in $::env(FLAT_PART_SPEF)" }

# design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
foreach library $libraries { read_liberty $library }
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier rcw_top

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {![llength $cell]} {
    fail "no instance $partition"
  } elseif {[llength [get_cells -quiet $partition/*]] == 0} {
    fail "$partition is an empty box, the partition netlist did not link"
  }
}
if {[llength $faults]} { finish "$mode $corner not run" }

# parasitics
read_spef $top_spef
foreach partition $partitions { read_spef -path $partition $part_spef }

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) $corner_name
set clock_tree_built 1
# The port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off, where
# the partitions are macros. Flat, the constraints' helper would average over the partitions' registers too,
# which moved the reference 0.4 to 0.6 ns earlier, so its register list is narrowed to the top's as it is loaded.
rename source flat_source
proc source {args} {
  uplevel 1 [list flat_source {*}$args]
  if {[lindex $args end] eq "/opt/signoff/sdc.tcl" && [info commands ::clock_arrival::all_sinks] eq ""} {
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} {
      set found {}
      dict for {corner pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin latency} $pins {
          if {![string match u_part* [get_full_name $pin]]} { dict set found $corner $pin $latency }
        }
      }
      return $found
    }
  }
}
read_sdc constraints/rcw_top_$mode.sdc
rename source {}
rename flat_source source
if {[info commands ::clock_arrival::all_sinks] eq ""} { fail "the port reference was not narrowed to the top's registers" }
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The port loads of the SDC come after the first read, so the top's parasitics are read again to time them.
read_spef $top_spef

# annotation
# A driver without loads has no wire to extract, so only loaded nets count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    if {$unannotated <= 10} { fail "unannotated net at $name" }
  } else {
    incr unloaded
  }
}
if {$unannotated > 10} { fail "[expr {$unannotated - 10}] more unannotated nets" }

# slack
set setup_worst [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold_worst [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
if {$setup_worst < 0} { fail [format "setup slack %.3f ns" $setup_worst] }
if {$hold_worst < 0} { fail [format "hold slack %.3f ns" $hold_worst] }

# paths between the levels
set clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  dict set clock_pins [get_full_name [get_property $pin instance]] [get_full_name $pin] 1
}
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram" *]
if {[llength $srams] != 16} { fail "[llength $srams] memories instead of 16" }
foreach cell $srams {
  foreach name {A_CLK A_BIST_CLK} { dict set clock_pins [get_full_name $cell] [get_full_name $cell]/$name 1 }
}

set into {}
set leaving {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    if {[get_property $pin name] eq "clk_core"} continue
    if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend leaving $pin }
  }
}

# The top's registers that face the partitions are the registers at the far end of these paths.
set facing {}
foreach {name through far} [list into $into startpoint leaving $leaving endpoint] {
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $through -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {[catch {get_full_name [get_property [get_property $end $far] instance]} cell]} continue
      if {![string match u_part* $cell] && [dict exists $clock_pins $cell]} { dict set facing $cell 1 }
    }
    if {$worst eq ""} { fail "no $side paths $name the partitions" }
    set across($name,$side) $worst
  }
}
if {![dict size $facing]} { fail "no top register faces the partitions" }

# port classes
# The worst slack of the paths from each class of input ports and to each class of output ports, so that a thin
# margin shows in the class where it lies. A class without timed paths in this mode prints a dash.
set port_slacks {}
foreach {class pattern} {fft fft_* dop dop_* cfg cfg_* test test_*} {
  foreach {direction option} {in -from out -to} {
    set ports [get_ports -quiet $pattern -filter "direction == [expr {$direction eq {in} ? {input} : {output}}]"]
    if {![llength $ports]} continue
    set figures {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -endpoint_path_count 1]
      lappend figures [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    lappend port_slacks "$class $direction [join $figures /]"
  }
}
foreach {name key} {in into out leaving} {
  lappend port_slacks [format "partition %s %.3f/%.3f" $name $across($key,max) $across($key,min)]
}

# clock arrival
# The late arrival of the rising clk_core edge at every flop and memory clock pin. Its maximum is the insertion
# delay and its spread the skew, with the derates on every pin alike.
set arrivals {}
set missing 0
dict for {cell pins} $clock_pins {
  foreach name [dict keys $pins] {
    with_output_to_variable text { report_arrival -digits 6 [get_pins $name] }
    if {[regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      dict set arrivals $name $late
    } else {
      incr missing
      if {$missing <= 10} { fail "no clk_core arrival at $name" }
    }
  }
}
if {$missing > 10} { fail "[expr {$missing - 10}] more clock pins without clk_core" }

proc spread {times} {
  if {![llength $times]} { return 0.0 }
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
set times [dict values $arrivals]
set insertion [tcl::mathfunc::max {*}$times]
set skew [spread $times]
set boundary_times {}
dict for {name time} $arrivals {
  set cell [file dirname $name]
  if {[string match u_part* $name] || [dict exists $facing $cell]} { lappend boundary_times $time }
}
set boundary_skew [spread $boundary_times]
set late_pin [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
set early_pin [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
if {$insertion > $insertion_limit} { fail [format "insertion %.3f ns over %.3f ns at %s" $insertion $insertion_limit $late_pin] }
if {$skew > $skew_limit} { fail [format "skew %.3f ns over %.3f ns, %s to %s" $skew $skew_limit $early_pin $late_pin] }
if {$boundary_skew > $skew_limit} { fail [format "skew between the levels %.3f ns over %.3f ns" $boundary_skew $skew_limit] }

# reports
set report [open $out/${mode}_$corner.rpt w]
puts $report [format "clock pins %d (top %d facing the partitions), sram pins %d, unloaded unannotated drivers %d" \
  [dict size $arrivals] [dict size $facing] [expr {2 * [llength $srams]}] $unloaded]
puts $report [format "latest %s %.3f\nearliest %s %.3f" $late_pin $insertion $early_pin [dict get $arrivals $early_pin]]
puts $report "setup/hold slack by port class: [join $port_slacks {, }]"
close $report
with_output_to_variable text {
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3
  report_checks -path_delay min -through $into -digits 3
  report_checks -path_delay min -through $leaving -digits 3
}
set report [open $out/${mode}_$corner.rpt a]
puts $report $text
close $report

finish [format "%-5s %-4s setup %7.3f tns %8.3f  hold %7.3f tns %8.3f  into %6.3f/%6.3f  out %6.3f/%6.3f  insertion %.3f  skew %.3f  levels %.3f  unannotated %d" \
  $mode $corner $setup_worst $setup_total $hold_worst $hold_total $across(into,max) $across(into,min) \
  $across(leaving,max) $across(leaving,min) $insertion $skew $boundary_skew $unannotated]
