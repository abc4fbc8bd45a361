if {![info exists rcw_mode]} { set rcw_mode flow }
set core_period [expr {$rcw_mode eq "shift" ? 40.0 : 9.708}]

# clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# modes
switch $rcw_mode {
  func {
    # functional mode: scan and memory test off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_scan_en]
    set_case_analysis 0 [get_ports bist_enable]
  }
  shift {
    # scan shift: every flop on its chain and every clock gate open
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports test_scan_en]
  }
  mbist {
    # memory test at speed: the banks take the BIST port
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_scan_en]
    set_case_analysis 1 [get_ports bist_enable]
  }
}

# drivers and loads
# the block's timing views leave the drivers to the top, which names its own cells
if {![info exists rcw_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ports
# every port but the clock is registered at the edge, so the top gets 60% of the period on each side
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk_core]
set port_budget [expr {0.6 * $core_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$port_clock -max $port_budget $inputs
set_input_delay {*}$port_clock -min 0.0 $inputs
set_output_delay {*}$port_clock -max $port_budget [all_outputs]
set_output_delay {*}$port_clock -min 0.0 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
