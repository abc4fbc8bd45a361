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
# The Metal5 straps run over the whole block, banks included. They are pins here only until the block's own
# TopMetal1 straps, its supply pins, are drawn on the routed database (straps.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $logic_strap_width -pitch $logic_strap_pitch \
  -offset [expr {$logic_strap_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $block_strap_width -pitch $block_strap_pitch \
  -offset [expr {$block_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# banks
# VDD!, VDDARRAY! and VSS! run upright on Metal4, so the Metal5 straps that cross them take vias down.
define_pdn_grid -macro -name banks -cells $sram -halo $bank_halo -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 Metal5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/4_grid
