source flow/kit.tcl
set side $::env(LIBERTY_SIDE)
set mode $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set build $::env(FLOW_BUILD)
set part_build $::env(FLOW_PART_BUILD)
set result $::env(LIBERTY_OUT)
file delete -force $result

# design
if {$side eq "layout"} {
  set partition_views [list [dict create lef $part_build/rcw_part.lef $corner $part_build/rcw_part_$corner.lib]]
  read_views $partition_views [list $corner]
  read_verilog $build/final.v
  link_design rcw_top
} elseif {$side eq "model"} {
  # a shell with the ports of the top around one instance of its model
  set file [open $build/final.v]
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports]} {
      break
    }
  }
  close $file
  set shell [file rootname $result].v
  set file [open $shell w]
  puts $file "module rcw_top_model ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports { puts $file "  [join [lrange $port 0 1]] [lindex $port 2];" }
  puts $file "  rcw_top u_top ([join [lmap port $ports { format {.%1$s(%1$s)} [lindex $port 2] }] {, }]);"
  puts $file "endmodule"
  close $file
  set model [expr {[info exists ::env(LIBERTY_MODEL)] ? $::env(LIBERTY_MODEL) : "$build/rcw_top_$corner.lib"}]
  read_views [list [dict create lef $build/rcw_top.lef $corner $model]] [list $corner]
  read_verilog $shell
  link_design rcw_top_model
} else {
  error "LIBERTY_SIDE is layout or model, not $side"
}

# constraints
# The ports are timed from the ideal clock edge at clk_core and clk_cfg, without the reference register that the
# SDC picks once the tree is built, because the model holds the tree inside its arcs and has no register to name.
# The derates of the SDC stay on in the shell too. The model's delay arcs carry none, and its checks already hold
# the derated tree.
set ::env(SIGNOFF_ROLE) $corner
read_sdc constraints/rcw_top_$mode.sdc
set_propagated_clock [all_clocks]
if {$side eq "layout"} {
  read_spef $::env(LIBERTY_SPEF)
}

# worst slack of each port in each path group, setup and hold
set file [open $result.next w]
puts $file "port,direction,check,group,slack,capacitance"
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
if {$side eq "model"} {
  set model_cell [get_name [get_property [get_cells u_top] liberty_cell]]
}
foreach {direction ports option} [list input [all_inputs] -from output [all_outputs] -to] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set capacitance ""
    if {$side eq "model"} {
      set capacitance [get_property [get_lib_pins $model_cell/$name] capacitance]
    }
    foreach {check delay} {setup max hold min} {
      foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          set group "path delay"
        } elseif {[$end check_role] in {recovery removal}} {
          set group asynchronous
        } else {
          set group [get_name [$end target_clk]]
        }
        puts $file [format "%s,%s,%s,%s,%.4f,%s" $name $direction $check $group [get_property $end slack] $capacitance]
      }
    }
  }
}
close $file
file rename -force $result.next $result
