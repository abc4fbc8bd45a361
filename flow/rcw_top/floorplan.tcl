source flow/kit.tcl
source flow/rcw_top/settings.tcl
set build $::env(FLOW_BUILD)

read_views $partition_views
read_verilog $build/1_synth/$design.v
link_design $design
read_sdc constraints/$design.sdc
set block [ord::get_db_block]

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcw_part"} { lappend partitions [$inst getName] }
}
if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
set partitions [lsort -dictionary $partitions]
set part_master [[ord::get_db] findMaster rcw_part]
set part_width [expr {[$part_master getWidth] / 1e3}]
set part_height [expr {[$part_master getHeight] / 1e3}]
if {abs($part_width - [lindex $partition_size 0]) > 0.001 || abs($part_height - [lindex $partition_size 1]) > 0.001} {
  error [format "the partition is %.2f x %.2f um, not the frozen %.2f x %.2f um" $part_width $part_height {*}$partition_size]
}

# spine height from the west edge, which holds the FFT port and the test inputs on two horizontal layers
set west_pins [llength [concat [get_ports {fft_*}] [get_ports {test_mode test_scan_en test_mbist test_scan_in*}]]]
set west_span [expr {$west_pins * 0.84 / 2}]
puts [format "floorplan: %d pins on the west edge take %.0f um of the %.0f um spine" $west_pins $west_span $spine_height]
if {$west_span + 40 > $spine_height} { error "the spine is too low for the west pins" }

# die: two rows of partitions about the spine, with margins for the supply buses north and south
set core_width [expr {2 * $part_width + $column_channel}]
set core_height [expr {2 * $part_height + $spine_height}]
initialize_floorplan -site CoreSite -rows [expr {int(ceil($core_height / 3.78))}] \
  -sites [expr {int(ceil($core_width / 0.48))}] \
  -core_space [list $supply_margin $supply_margin $side_margin $side_margin]
make_cell_tracks
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1e3}]
set core_right [expr {[$core xMax] / 1e3}]
set core_bottom [expr {[$core yMin] / 1e3}]
set core_top [expr {[$core yMax] / 1e3}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1e3}]
set die_height [expr {[$die yMax] / 1e3}]
puts [format "floorplan: die %.1f x %.1f um" $die_width $die_height]
set outline [lmap edge {xMin yMin xMax yMax} { expr {[$die $edge] / 1e3} }]
foreach edge $outline frozen $die_box {
  if {abs($edge - $frozen) > 0.001} { error "die $outline differs from the frozen $die_box" }
}

# The northern row is R0 and the southern row mirrored (MX), so that every partition's pin edge faces the spine.
set west $core_left
set east [snap [expr {$core_right - $part_width}] 0.48]
set south $core_bottom
set north [snap_down [expr {$core_top - $part_height}] 0.005]
set places [list [list $west $north R0] [list $east $north R0] [list $west $south MX] [list $east $south MX]]
foreach partition $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name $partition -location [list $x $y] -orientation $orientation -exact
  [$block findInst $partition] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" $partition $x $y $orientation]
}
set spine_bottom [expr {$south + $part_height}]
set spine_top $north
puts [format "floorplan: spine %.1f to %.1f um, channel %.1f um" $spine_bottom $spine_top [expr {$east - $west - $part_width}]]

# keep-outs
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# The rows between and beside the partitions are for the buffers of the clocks and the register port. Soft
# blockages keep the placer's logic in the spine, since a cell out there pulls its nets through a 30 um channel.
create_blockage -soft -region [list $core_left $core_bottom $core_right $spine_bottom]
create_blockage -soft -region [list $core_left $spine_top $core_right $core_top]

source flow/rcw_top/pins.tcl

set_routing_layers -signal $signal_layers
save_stage $build/2_floorplan
