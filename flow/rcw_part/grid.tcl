source flow/kit.tcl
source flow/rcw_part/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/3_scan.odb constraints/$design.sdc

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# logic grid
# The Metal5 straps run over the whole block, banks included. TopMetal1 (north to south) and TopMetal2 (east to
# west) straps above them, on the places of flow/partition_straps.txt and out to the block's edge, are the
# block's supply pins: they fill a quarter of each layer, as the kit's density rules ask of the block's GDS,
# and the top draws its own straps on the same centres, which meet them at the block's edges and lie on them
# over the block. TopMetal1 starts with VSS and TopMetal2 with VDD, so that each strap carries the net of the top's strap on it in all
# four placements (the southern two mirrored).
set block [ord::get_db_block]
set core [$block getCoreArea]
set straps [read_partition_straps flow/partition_straps.txt]
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $logic_strap_width -pitch $logic_strap_pitch \
  -offset [expr {$logic_strap_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $block_strap_width -pitch $block_strap_pitch \
  -offset [expr {$block_strap_pitch / 4}]
foreach layer {TopMetal1 TopMetal2} first_net {GROUND POWER} {
  set spec [dict get $straps $layer]
  set origin [expr {([dict get $spec direction] eq "vertical" ? [$core xMin] : [$core yMin]) / 1e3}]
  add_pdn_stripe -grid core -layer $layer -width [dict get $spec width] -pitch [expr {2 * [dict get $spec step]}] \
    -offset [expr {[dict get $spec first] - $origin}] -starts_with $first_net -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks
# VDD!, VDDARRAY! and VSS! run upright on Metal4, so the Metal5 straps that cross them take vias down.
define_pdn_grid -macro -name banks -cells $sram -halo $bank_halo -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 Metal5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/4_grid
