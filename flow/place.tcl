source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/5_stitch.odb constraints/$design.sdc $partition_views
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Synthesis buffered its nets without places; those inner buffers go, and repair_design buffers the placed nets
# anew. Buffers at ports, on constants and on clock nets stay.
set block [ord::get_db_block]
set inner {}
foreach inst [$block getInsts] {
  if {![regexp {^_[0-9]+_$} [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set keep 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { set keep 1; break }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] in {CLK GATE A_CLK A_BIST_CLK} || [string match sg13g2_tie* [[[$load getInst] getMaster] getName]]} { set keep 1 }
    }
  }
  if {!$keep} { lappend inner [$inst getName] }
}
puts "place: [llength $inner] inner buffers of synthesis removed"
if {[llength $inner]} { remove_buffers {*}[get_cells $inner] }

# a buffer at every port, then constants, electrical repair and setup on ideal clocks
buffer_ports -inputs -outputs
if {[file exists flow/$design/ports.tcl]} { source flow/$design/ports.tcl }
source flow/ties.tcl
repair_design
repair_timing -setup -setup_margin 0.0

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

save_stage $build/6_place
