create_clock -name clk_core -period 9.708 [get_ports {clk_core}]
create_clock -name clk_cfg -period 40.0 [get_ports {clk_cfg}]
set_input_delay {*}[at_mean_arrival clk_core] -max 4.7 [get_ports {fft_valid}]
