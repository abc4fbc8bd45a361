set design rcw_part
set partition_views {}

# floorplan
set utilization 0.52
set aspect 1.5
set repair_growth 1.08
set core_space {7.56 7.56 7.68 7.68}
set bank_channel 150.0
set bank_column_gap 20.0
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
