# GRANULITE-TCR functional mode

# core clock
create_clock -name clk_core -period 9.71 [get_ports clk_core]
set_clock_uncertainty -setup 0.2913 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# flash clock
# Master the divided clock on the gate output as a combinational copy, because the timer otherwise
# traces its late latency through the gate enable register.
create_generated_clock -name clk_flash_gate -combinational \
    -source [get_pins u_core/u_clock_reset/u_flash_divider_reg/Q] \
    [get_pins u_core/u_clock_reset/u_flash_gate/u_cell/GCLK]
create_generated_clock -name clk_flash -divide_by 4 -add \
    -source [get_ports clk_core] -master_clock clk_core \
    [get_pins u_core/u_clock_reset/u_flash_gate/u_cell/GCLK]
set_clock_uncertainty -setup 1.1652 [get_clocks clk_flash]
set_clock_uncertainty -hold 0.05 [get_clocks clk_flash]

# host SPI clock
create_clock -name clk_spi -period 20.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.6 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

# pixel clock
create_clock -name clk_pix -period 100.0 [get_ports pclk_in]
set_clock_uncertainty -setup 3.0 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# forwarded clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name flash_sck -divide_by 1 \
        -source [get_pins u_core/u_clock_reset/u_flash_clock_mux/u_cell/X] \
        -master_clock clk_flash [get_ports flash_sck]
    create_generated_clock -name disp_pclk -divide_by 1 \
        -source [get_pins u_core/u_clock_reset/u_pix_clock_mux/u_cell/X] \
        -master_clock clk_pix [get_ports disp_pclk]
    set_clock_uncertainty -setup 1.1652 [get_clocks flash_sck]
    set_clock_uncertainty -hold 0.05 [get_clocks flash_sck]
    set_clock_uncertainty -setup 3.0 [get_clocks disp_pclk]
    set_clock_uncertainty -hold 0.05 [get_clocks disp_pclk]
}

# test mode off
# Hold test_mode low so that every clock mux selects its functional clock.
set_case_analysis 0 [get_ports test_mode]

# board load and drive
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# host SPI interface
set spi_inputs [get_ports {spi_cs_n spi_io[*]}]
set spi_outputs [get_ports {spi_io[*]}]
set outside [at_mean_arrival clk_spi]
set_input_delay {*}$outside -max 8.0 $spi_inputs
set_input_delay {*}$outside -min 0.0 $spi_inputs
set_output_delay {*}$outside -max 9.0 $spi_outputs
set_output_delay {*}$outside -min 0.0 $spi_outputs

# flash interface
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set flash_inputs [get_ports {flash_io[*]}]
    set flash_outputs [get_ports {flash_cs_n flash_io[*]}]
    set_input_delay -clock flash_sck -max 18.0 $flash_inputs
    set_input_delay -clock flash_sck -min 0.0 $flash_inputs
    set_output_delay -clock flash_sck -max 15.0 $flash_outputs
    set_output_delay -clock flash_sck -min 0.0 $flash_outputs

    # Capture flash read data one full flash cycle after the referenced flash_sck edge.
    set_multicycle_path -setup 2 -from [get_clocks flash_sck] -to [get_clocks clk_flash]
    set_multicycle_path -hold 1 -from [get_clocks flash_sck] -to [get_clocks clk_flash]
}

# display interface
# The panel samples at the next rising edge of disp_pclk, so the default single-cycle check applies.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set display_outputs [get_ports {disp_rgb[*] disp_hsync disp_vsync disp_de}]
    set_output_delay -clock disp_pclk -max 45.0 $display_outputs
    set_output_delay -clock disp_pclk -min -2.0 $display_outputs
}

# interrupt and reset
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 2.0 [get_ports irq]
set_output_delay {*}$outside -min 0.0 [get_ports irq]
# Bound the asynchronous reset input without a hold check, because it is synchronised inside.
set_max_delay -ignore_clock_latency 9.71 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# Bound the synchronised crossings between core, SPI and pixel domains to one destination period
# and drop hold, because each crossing passes a two-flop synchroniser or a Gray-coded FIFO pointer.
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks {clk_spi clk_pix}] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_max_delay -ignore_clock_latency 100.0 -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks {clk_spi clk_pix}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_spi clk_pix}]
