set design rcw_part
set partition_views {}

# floorplan
# The core is frozen at the size that the first full synthesis gave at 52% utilization and 3:2. The floorplan
# still estimates the utilization from the netlist and stops outside the band.
set core_size {2090.88 1394.82}
set utilization_band {0.50 0.54}
set repair_growth 1.08
set core_space {7.56 7.56 7.68 7.68}
set bank_channel 150.0
set bank_column_gap 50.0
set bank_halo 10.0

# layers
set signal_layers Metal2-Metal5
set pin_layer Metal4

# power grid
set rail_width 0.44
set logic_strap_width 2.0
set logic_strap_pitch 50.0
set block_strap_width 4.0
set block_strap_pitch 50.0

# placement
set place_density 0.60

# spare cells (spares.tcl): a group of this mix on a checkerboard of spare_pitch, and none of the level's registers
# further than spare_reach from a group (doc/physical.rst, section Spare cells)
set spare_mix {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_buf_4 sg13g2_sdfrbpq_1}
set spare_pitch 300.0
set spare_reach 300.0

# scan: chain ports of each clock as the first and last bit of test_scan_in, and the axes that cut the flops into chains
set scan_chains {clk_core {0 15}}
set scan_cut {x y}
# largest span (um) of a cluster of one clock branch's flops that a chain takes whole (stitch.tcl)
set scan_cluster_span 60.0
set sync_first_stage {*_sync.stage1*}

# clock tree
set clock_root_cell sg13g2_buf_16
set clock_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_diameter 200
# 0 asks the tree builder for no skew on purpose: the partition keeps about 1 ns of setup slack, and a tree
# built with skew on purpose took 1,364 to 1,635 buffers in trials against 1,099 balanced
set clock_max_skew 0
# mean latency at the registers, reached by a chain at the clock pin (cts.tcl): the top balances its registers
# against this figure, so it must not move with the depth that the tree builder chooses (seven or eight levels,
# 1.33 or 1.48 ns)
set clock_root_port clk_core
set clock_root_latency 1.45
set clock_delay_cell sg13g2_buf_2

# timing repair
set setup_margin 0.05
set hold_margin 0.1
set cap_margin 20
set slew_margin 10

# routing
# Shares of each layer's tracks held back from global routing, and more on the lower layers where cells stand.
set route_adjustment 0.15
set pin_reserve {Metal2 0.65 Metal3 0.5}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# layers whose supply wires above a width (um) need more space (um) to signal wires than the LEF gives
set wide_spacing {}
# room that the abstract adds on both sides of each band of the TopMetal2 fill (abstract.tcl), beyond the 2 um
# that the router keeps from a blockage: the deck asks 5 um beside metal wider than 2.5 um
set fill_band_space 3.0

# timing ECO on the routed layout, against the corners' scaled wire loads (eco.tcl): the detailed routes left a
# memory data input at +0.036 ns of hold and one net over the capacitance limit at sign-off (T22). The sign-off
# extraction later read a bank input's hold 15 ps under the ECO's and a bank output's load 6% over it (T43), so
# both margins carry that much more.
set eco_setup_margin 0.30
set eco_hold_margin 0.08
set eco_cap_margin 10
set eco_slew_margin 5
