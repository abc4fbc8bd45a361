if {![info exists rcw_mode]} { set rcw_mode flow }
set core_period [expr {$rcw_mode eq "shift" ? 40.0 : 9.708}]
set cfg_period 40.0

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg}]

# modes
switch $rcw_mode {
  func {
    # functional mode: scan and memory test off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_scan_en]
    set_case_analysis 0 [get_ports test_mbist]
  }
  shift {
    # scan shift: every flop on its chain, every clock gate open, reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports test_scan_en]
    set_case_analysis 0 [get_ports test_mbist]
  }
  mbist {
    # memory test at speed
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_scan_en]
    set_case_analysis 1 [get_ports test_mbist]
  }
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# clock arrival at the neighbours
# The range FFT and the Doppler engine reach their port registers at 5.1 ns, 0.8 ns after this block's planned 4.3 ns
# at the slow corner, so their data leaves and is taken that much later. Inputs get it on -max and outputs on -min.
# At the other corners it shrinks with the clock buffers' delay (sg13g2_buf_8 and buf_16 at 0.66 typical, 0.46 fast).
# The sign-off command reads these constraints once a corner, with that corner's offset. The flow times both corners
# with one reading, so there the setup side (-max) takes the slow corner's offset, where setup binds, and the hold
# side (-min) the fast corner's, where hold binds; the slow corner's hold at the outputs is judged at sign-off.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set neighbour_offsets {slow 0.80 typical 0.53 fast 0.37}
set neighbour_late_max [dict get $neighbour_offsets [expr {$rcw_mode eq "flow" ? "slow" : $corner_role}]]
set neighbour_late_min [dict get $neighbour_offsets [expr {$rcw_mode eq "flow" ? "fast" : $corner_role}]]

# Scan shift times the FFT and Doppler ports by the general share of the period, as every other port.
set general_budget [expr {0.4 * $core_period}]
set fft_budget [expr {$rcw_mode eq "shift" ? $general_budget : 3.9}]
set dop_budget [expr {$rcw_mode eq "shift" ? $general_budget : 4.4}]

# The input delays count from the mean clock arrival of the port registers. A register clocked after the mean
# loses that much hold, and the flow, which times each register at its own arrival, repairs that against the
# general hold margin.
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk_core]
set cfg_ports [at_mean_arrival clk_cfg]

# The timing ECO may ask the outputs to the neighbours for more hold than sign-off does (rcw_port_hold_extra, ns;
# flow/eco.tcl): nothing else sets it.
set port_hold_extra [expr {[info exists ::rcw_port_hold_extra] ? $::rcw_port_hold_extra : 0.0}]

# range FFT
set fft_inputs [get_ports {fft_valid fft_data* fft_sof fft_eoc}]
set_input_delay {*}$core_ports -max [expr {$fft_budget + $neighbour_late_max}] $fft_inputs
set_input_delay {*}$core_ports -min 0.0 $fft_inputs
set_output_delay {*}$core_ports -max $fft_budget [get_ports fft_ready]
set_output_delay {*}$core_ports -min [expr {0.0 - $neighbour_late_min - $port_hold_extra}] [get_ports fft_ready]

# Doppler engine
set dop_inputs [get_ports {dop_req_valid dop_req_bin* dop_req_release dop_ready}]
set dop_outputs [get_ports {dop_req_ready dop_valid dop_data* dop_last}]
set_input_delay {*}$core_ports -max [expr {$dop_budget + $neighbour_late_max}] $dop_inputs
set_input_delay {*}$core_ports -min 0.0 $dop_inputs
set_output_delay {*}$core_ports -max $dop_budget $dop_outputs
set_output_delay {*}$core_ports -min [expr {0.0 - $neighbour_late_min - $port_hold_extra}] $dop_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_ports -max 20.0 $cfg_inputs
set_input_delay {*}$cfg_ports -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_ports -max 20.0 $cfg_outputs
set_output_delay {*}$cfg_ports -min 0.0 $cfg_outputs

# register port handshake between the clocks
# Request and acknowledge pass two-stage synchronizers, and address and data are held while they are sampled, so
# each crossing only has to arrive within one clk_core period. Hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 9.708 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 9.708 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# resets
# Both resets are asserted asynchronously and released through a synchronizer in each domain, so only a bound applies.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_max_delay -ignore_clock_latency 9.708 -from $resets
set_false_path -hold -from $resets

# test
# Bit 95 of the scan ports carries the chain of the clk_cfg registers, so it is timed on that clock.
set cfg_scan_in [get_ports {test_scan_in[95]}]
set cfg_scan_out [get_ports {test_scan_out[95]}]
set test_inputs [get_ports {test_mode test_scan_en test_mbist}]
foreach port [get_ports {test_scan_in*}] {
  if {[get_full_name $port] ne "test_scan_in\[95\]"} { lappend test_inputs $port }
}
set test_outputs [get_ports {test_mbist_done test_mbist_fail}]
foreach port [get_ports {test_scan_out*}] {
  if {[get_full_name $port] ne "test_scan_out\[95\]"} { lappend test_outputs $port }
}
set_input_delay {*}$core_ports -max $general_budget $test_inputs
set_input_delay {*}$core_ports -min 0.0 $test_inputs
set_output_delay {*}$core_ports -max $general_budget $test_outputs
set_output_delay {*}$core_ports -min 0.0 $test_outputs
set_input_delay {*}$cfg_ports -max [expr {0.4 * $cfg_period}] $cfg_scan_in
set_input_delay {*}$cfg_ports -min 0.0 $cfg_scan_in
set_output_delay {*}$cfg_ports -max [expr {0.4 * $cfg_period}] $cfg_scan_out
set_output_delay {*}$cfg_ports -min 0.0 $cfg_scan_out

# The flow leaves the test controls free, so that the shift paths between flops get hold repair. Every sign-off
# mode holds these ports constant, so paths from them exist in the flow alone and are not timed there.
if {$rcw_mode eq "flow"} {
  set_false_path -from [get_ports {test_mode test_scan_en test_mbist}]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
