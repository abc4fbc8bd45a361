source flow/kit.tcl
source flow/rcw_top/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/3_scan.odb constraints/$design.sdc $partition_views
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# die grid
# TopMetal1 runs north to south over the whole die and TopMetal2 east to west, both in their preferred
# directions. The TopMetal2 buses in the north and south margins take the supply taps. The spine's own logic
# reaches TopMetal1 through Metal4 and Metal5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths [list $bus_width $top_strap_width] \
  -spacings [list $bus_spacing $bus_spacing] -core_offsets [list 10 10 2 2]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $logic_strap_width -pitch $logic_strap_pitch \
  -offset [expr {$logic_strap_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $spine_strap_width -pitch $spine_strap_pitch \
  -offset [expr {$spine_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are Metal5 straps, which the TopMetal1 straps cross and join by TopVia1.
define_pdn_grid -macro -name partitions -cells rcw_part -halo $partition_halo -grid_over_boundary
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}

pdngen

# supply taps: where the pad ring's straps land on the buses, for the drop analysis
set die [$block getDieArea]
foreach net {VDD VSS} {
  set buses {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDY] != round($bus_width * 1e3)} continue
      lappend buses [expr {([$box yMin] + [$box yMax]) / 2e3}]
    }
  }
  set south_bus [tcl::mathfunc::min {*}$buses]
  set north_bus [tcl::mathfunc::max {*}$buses]
  foreach share $north_taps { puts [format "tap: %s TopMetal2 %.1f %.1f" $net [expr {$share * [$die xMax] / 1e3}] $north_bus] }
  foreach share $south_taps { puts [format "tap: %s TopMetal2 %.1f %.1f" $net [expr {$share * [$die xMax] / 1e3}] $south_bus] }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/4_grid
