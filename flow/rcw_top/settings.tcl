set design rcw_top
set part_build $::env(FLOW_PART_BUILD)
set partition_views [list [dict create \
  lef $part_build/rcw_part.lef slow $part_build/rcw_part_slow.lib fast $part_build/rcw_part_fast.lib]]

# floorplan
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
set spine_strap_width 4.0
set spine_strap_pitch 25.0
set top_strap_width 10.0
set top_strap_pitch 100.0
set bus_width 30.0
set bus_spacing 5.0

# placement
set place_density 0.65
