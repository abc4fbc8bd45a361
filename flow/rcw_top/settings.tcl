set design rcw_top
set part_build $::env(FLOW_PART_BUILD)
set partition_views [list [dict create \
  lef $part_build/rcw_part.lef slow $part_build/rcw_part_slow.lib fast $part_build/rcw_part_fast.lib]]

# floorplan
# The die is frozen at the size that the frozen partition gave with these margins, and the floorplan stops
# when the partition or the die comes out different, since the supply taps are placed on this outline.
set partition_size {2106.24 1409.94}
set die_box {0.32 2.06 4323.04 3324.34}
set supply_margin 100.0
set side_margin 40.0
set spine_height 300.0
set column_channel 30.0
set partition_halo 5.0

# layers
set signal_layers Metal2-TopMetal2

# supply taps on the TopMetal2 buses, as shares of the die width
set north_taps {0.17 0.50 0.83}
set south_taps {0.25 0.75}

# power grid
set rail_width 0.44
set logic_strap_width 2.0
set logic_strap_pitch 50.0
set spine_strap_width 2.0
set spine_strap_pitch 37.8
# TopMetal1 and TopMetal2 straps: this width outside the partitions; their places, and their widths over the
# partitions, come from flow/partition_straps.txt
set top_strap_width 10.0
set bus_width 30.0
set bus_spacing 5.0

# placement
set place_density 0.65

# spare cells (spares.tcl): a group of this mix on a checkerboard of spare_pitch, and none of the level's registers
# further than spare_reach from a group (doc/physical.rst, section Spare cells)
set spare_mix {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_buf_4 sg13g2_sdfrbpq_1}
set spare_pitch 140.0
set spare_reach 300.0
# the spine routes near its capacity, so each group takes the spot whose gcells a global route finds least crowded
set spare_by_route 1
# a second global placement with the placer's own repair, on the clustered ties (global_place.tcl)
set place_with_repair 1
# an input's lone buffer further than this from its port (um) moves to the port (ports.tcl)
set port_buffer_reach 300.0

# scan: chain ports of each clock as the first and last bit of test_scan_in, and the axes that cut the flops into chains
# The chains run along the spine from the west edge to the east edge, so the flops are cut into strips across it.
set scan_chains {clk_core {64 94} clk_cfg {95 95}}
set scan_cut {y}
# largest span (um) of a cluster of one clock branch's flops that a chain takes whole (stitch.tcl); 0 is the plain
# nearest-neighbour order: clusters of 60 um doubled the top's chain wire (343 mm against 181 mm in T22) in the
# spine that the routes already fill
set scan_cluster_span 0.0
set sync_first_stage {*_sync.stage1*}

# clock tree
# The partitions' clock pins are sinks with the insertion delay of their own trees, so the top's registers
# are balanced to the partitions' registers, not to their pins.
set clock_root_cell sg13g2_buf_16
set clock_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_diameter 200
set clock_max_skew 0.3

# timing repair
set setup_margin 0.25
# At the tree stage some 2,900 shift ends into the response buffer lie between +0.10 and +0.15 ns at the fast
# corner, so a margin of 0.10 ns there turned 20 ps of placement noise into 1,300 to 2,800 hold cells (T38 to
# T41). The routes and the ECO stage repair to 0.05 and 0.06 ns on extracted wires.
set hold_margin 0.08
# The tree stage's repair gives cells only to the ends under that margin (flow/cts.tcl): with the repair's default,
# which also gave cells to ends that met the margin, 880 of its 1,535 hold cells stood before scan inputs of the
# response buffer whose slack was above it; with this 24 do (T63).
set tree_hold_at_missed_ends 1
# On global routes the top's clock trunks read heavier than they extract, and a repair to 0.10 ns there added 449
# hold cells (T33); to 0.05 ns it adds about 40 and the ECO stage holds 0.06 ns on the extracted wires (T35).
set route_hold_margin 0.05
set cap_margin 20
set slew_margin 10

# routing
# Shares of each layer's tracks held back from global routing, and more on the lower layers where cells stand.
set route_adjustment 0.15
# At the top, Metal3 keeps 0.4: with 0.5 the spine's east half overflowed at global routing (T13) once the
# placement stopped adding its own buffers.
set pin_reserve {Metal2 0.65 Metal3 0.4}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# partition pins on nets whose pins lie within this span (um) get no antenna diode (antennas.tcl): 100 um of wire of
# the least width on one layer (0.2 um) has 20 um2 of metal against 0.18 um2 of gate of a partition's input buffer
# (sg13g2_buf_1), a ratio of 110 against the limit of 200; the strict antenna deck judges the result (A4)
set antenna_reach 100.0

# clock latency of the plan at the top's registers, reached by a chain at the clock pin
set clock_root_port clk_core
set clock_root_latency 4.3
set clock_delay_cell sg13g2_buf_2

# layers whose supply wires above a width (um) need more space (um) to signal wires than the LEF gives
set wide_spacing {TopMetal1 {2.5 5.0} TopMetal2 {2.5 5.0}}

# timing ECO on the routed layout, against the corners' scaled wire loads (eco.tcl)
# The setup margin covers the fill's capacitance too, which no database holds: it took 0.091 ns from the top's worst
# setup in T52 (make fill-timing), and in T53 the ECO's 0.30 ns left +0.317 ns at sign-off before the fill.
set eco_setup_margin 0.45
set eco_hold_margin 0.06
# Flat timing counts the outputs to the range FFT and the Doppler engine from a register near the mean clock
# arrival of all of clk_core's registers, the partitions' included, and the top alone from one near its own
# registers' mean: in T61 the output dop_data[245] read +0.100 ns of hold in the flow's view and +0.035 ns flat.
# The ECO therefore holds the outputs to the neighbours to 0.07 ns more than sign-off asks (constraints/rcw_top.sdc);
# 2 of those 260 outputs lay under +0.13 ns in the flow's view.
set eco_port_hold_extra 0.07
set eco_cap_margin 5
set eco_slew_margin 5
