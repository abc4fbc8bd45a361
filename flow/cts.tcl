source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/6_place.odb constraints/$design.sdc $partition_views
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# tree
# The libraries allow a fanout of 8 on every net, the clock's included, so no leaf drives more sinks.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -sink_clustering_size 8 \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew

# bank clocks
# A_BIST_CLK moves onto the leaf net of A_CLK, so that both clock pins of a bank switch together.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set leaf [[$inst findITerm A_CLK] getNet]
  set bist_clock [$inst findITerm A_BIST_CLK]
  if {[$bist_clock getNet] ne $leaf} {
    set old [$bist_clock getNet]
    $bist_clock disconnect
    $bist_clock connect $leaf
    puts "clock: [$inst getName]/A_BIST_CLK moved from [$old getName] to [$leaf getName]"
  }
}

# root delay
# The neighbours clock their port registers at a fixed latency, and the port constraints count from the planned
# mean arrival of this level's registers. A chain of buffers between the clock pin and the tree brings the mean
# arrival at the slow corner up to that plan, so that the ports stay register to register.
if {[info exists clock_root_latency]} {
  set clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set port_box [[$block findBTerm $clock_root_port] getBBox]
  set core [$block getCoreArea]
  set location [list [expr {[$port_box xMin] / 1e3}] [expr {min([$port_box yMin], [$core yMax] - 2000) / 1e3}]]
  set delays {}
  while {[mean_clock_arrival $clock_root_port slow] < $clock_root_latency && [llength $delays] < 40} {
    lappend delays [insert_buffer -net $clock_root_port -buffer_cell $clock_delay_cell -location $location \
      -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
  }
  set_dont_touch $delays
  puts [format "clock: %d delay buffers, mean arrival %.3f ns at the slow corner" [llength $delays] \
    [mean_clock_arrival $clock_root_port slow]]
}

# constraints again on the built tree, so that port delays count from the registers' mean arrival
set clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the tree before any repair, for the reads of hold paths by class (scripts/hold_classes.tcl)
write_db $build/7_tree.odb
report_corners

# timing repair at both corners
repair_design
# -skip_last_gasp: no change of the clock tree for setup; the tree stays as built and balanced
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# With tree_hold_at_missed_ends set (the top), cells go only to the ends under the margin: the repair's default also
# gave cells to ends that met it, to keep some slack in hand, and at the top those were nearly all scan shift ends of
# the response buffer (880 of 1,535 hold cells at this stage, T63).
if {[info exists tree_hold_at_missed_ends] && $tree_hold_at_missed_ends} {
  repair_hold $hold_margin {*}[hold_at_missed_ends]
} else {
  repair_hold $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cts
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_design_area
report_corners
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

save_stage $build/7_cts
