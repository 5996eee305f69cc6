# GRANULITE-TCR scan shift mode

# scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# test mode on
# Hold test_mode and scan_en high so that every clock mux selects clk_core and the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# board load and drive
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# scan ports
set scan_inputs [get_ports {spi_io[*] flash_io[*]}]
set scan_outputs [get_ports {disp_rgb[0] disp_rgb[1] disp_rgb[2] disp_rgb[3] disp_rgb[4] disp_rgb[5] disp_rgb[6] disp_rgb[7]}]
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# reset
# Bound the reset input without a hold check, because in test mode it reaches every domain directly.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
