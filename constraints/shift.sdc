# GRANULITE-TCR scan shift mode

# scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# mode pin
# Hold test_mode high, as the tester does, so that every clock mux selects clk_core, the flash
# clock gate is open, the domain resets come from rst_n and spi_io and flash_io are inputs.
set_case_analysis 1 [get_ports test_mode]

# board load and drive
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan ports
set scan_inputs [get_ports {spi_io[*] flash_io[*] scan_en}]
set scan_outputs [get_ports {disp_rgb[0] disp_rgb[1] disp_rgb[2] disp_rgb[3] disp_rgb[4] disp_rgb[5] disp_rgb[6] disp_rgb[7]}]
set_input_delay -clock clk_scan -max 10.0 $scan_inputs
set_input_delay -clock clk_scan -min 0.0 $scan_inputs
set_output_delay -clock clk_scan -max 10.0 $scan_outputs
set_output_delay -clock clk_scan -min 0.0 $scan_outputs

# other ports
# The tester holds spi_cs_n low and drives it with the chain inputs. It masks every output but
# the chain outputs during shift, so those need only settle by the end of the scan cycle: an
# output delay of 0. flash_cs_n, flash_sck and disp_pclk leave falling-edge flops or the
# falling clock in test mode, and against a 10 ns strobe they missed by up to 2.2 ns (run
# route-15). spi_io and flash_io keep an output delay although test_mode holds their pad
# enables low, so that every output has one in every mode.
set held_inputs [get_ports spi_cs_n]
set disabled_outputs [get_ports {spi_io[*] flash_io[*]}]
set masked_outputs [get_ports {disp_rgb[8] disp_rgb[9] disp_rgb[10] disp_rgb[11] disp_rgb[12] disp_rgb[13] disp_rgb[14] disp_rgb[15] disp_hsync disp_vsync disp_de disp_pclk flash_sck flash_cs_n irq}]
set_input_delay -clock clk_scan -max 10.0 $held_inputs
set_input_delay -clock clk_scan -min 0.0 $held_inputs
set_output_delay -clock clk_scan -max 10.0 $disabled_outputs
set_output_delay -clock clk_scan -min 0.0 $disabled_outputs
set_output_delay -clock clk_scan -max 0.0 $masked_outputs
set_output_delay -clock clk_scan -min 0.0 $masked_outputs

# reset
# Bound the reset to one scan cycle and drop its hold check, because in test mode it reaches
# every flop directly, and the enable of the pixel clock gate, and the tester moves it only
# while the clock is stopped.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
