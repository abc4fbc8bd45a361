set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

read_lef -tech $platform/lef/sg13g2_tech.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay by name, so that sign-off's comparison with the RTL can follow them
set_register_policy keep
set_keep_registers

foreach name $::env(SYNTH_BLACKBOX) { read_rtl -blackbox $name }
foreach {name value} $::env(SYNTH_PARAMETERS) { read_rtl -parameter $name=$value }
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$top.v
report_cell_usage
report_design_area
report_checks -path_count 5
report_wns
