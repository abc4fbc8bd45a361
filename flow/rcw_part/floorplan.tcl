source flow/kit.tcl
source flow/rcw_part/settings.tcl
set build $::env(FLOW_BUILD)

read_views
read_verilog $build/1_synth/$design.v
link_design $design
read_sdc constraints/$design.sdc

# utilization of the frozen core
# Scan flops replace every flop after this step, so their extra area is counted here, and repair and the
# clock tree come on top of that.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram} { lappend banks [$inst getName] }
    continue
  }
  set scan [string map {sg13g2_dfrbp sg13g2_sdfrbp} [$master getName]]
  if {$scan ne [$master getName]} {
    set twin [[ord::get_db] findMaster $scan]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
lassign $core_size core_width core_height
set utilization [expr {($cell_area * $repair_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  error [format "the netlist fills %.1f%% of the frozen core, outside %.0f to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

initialize_floorplan -site CoreSite -rows [expr {round($core_height / 3.78)}] -sites [expr {round($core_width / 0.48)}] \
  -core_space $core_space
make_cell_tracks
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]

# banks
# A 2 x 2 block against the north edge. Bank pins lie on the south edge of the LEF, so the northern pair stays R0
# and the southern pair is mirrored (MX), and all pins face the channel between the rows.
if {[llength $banks] != 4} { error "expected four banks, found [llength $banks]" }
set banks [lsort -dictionary $banks]
set sram_master [[ord::get_db] findMaster $sram]
set bank_width [expr {[$sram_master getWidth] / 1e3}]
set bank_height [expr {[$sram_master getHeight] / 1e3}]
set block_width [expr {2 * $bank_width + $bank_column_gap}]
set corridor [expr {($core_width - $block_width) / 2}]
if {$corridor < 100} { error "corridors of [format %.0f $corridor] um are too narrow for the stream logic" }

set west [snap [expr {$core_left + $corridor}] 0.48]
set east [snap [expr {$west + $bank_width + $bank_column_gap}] 0.48]
set north_row [snap_down [expr {$core_top - $bank_height}] 0.005]
set south_row [snap_down [expr {$north_row - $bank_channel - $bank_height}] 0.005]
set places [list \
  [list $west $north_row R0] [list $east $north_row R0] \
  [list $west $south_row MX] [list $east $south_row MX]]
foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
  [$block findInst $bank] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" $bank $x $y $orientation]
}
puts [format "floorplan: corridors %.1f um, channel %.1f um" $corridor $bank_channel]

# keep-outs
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
set gap_west [expr {$west + $bank_width}]
create_blockage -region [list $gap_west $south_row $east $core_top]

source flow/rcw_part/pins.tcl

set_routing_layers -signal $signal_layers
save_stage $build/2_floorplan
