# GRANULITE-TCR functional mode

# core clock
create_clock -name clk_core -period 9.71 [get_ports clk_core]
set_clock_uncertainty -setup 0.2913 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# flash clock
# Define the divided clock at the clock input of the gate after the divider register, because
# the clock tree builder stops on a generated clock at a register output, and the gate's
# enable check needs the clock on that pin.
create_generated_clock -name clk_flash -divide_by 4 -source [get_ports clk_core] \
    [get_pins u_core/u_clock_reset/u_flash_gate/u_cell/CLK]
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
# Trace the forwarded clocks through combinational cells only, because the timer otherwise
# takes the enable registers of the clock gates into their latency.
create_generated_clock -name flash_sck -combinational -master_clock clk_flash \
    -source [get_pins u_core/u_clock_reset/u_flash_clock_mux/u_cell/X] [get_ports flash_sck]
set_clock_uncertainty -setup 1.1652 [get_clocks flash_sck]
set_clock_uncertainty -hold 0.05 [get_clocks flash_sck]
create_generated_clock -name disp_pclk -combinational -master_clock clk_pix \
    -source [get_pins u_core/u_clock_reset/u_pix_clock_mux/u_cell/X] [get_ports disp_pclk]
set_clock_uncertainty -setup 3.0 [get_clocks disp_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks disp_pclk]

# mode pins
# Hold test_mode and scan_en low, as the board does in operation, so that the resets, pad enables
# and scan flops take their functional paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clock muxes
# Cut clk_core from the muxes that test_mode switches to their own clocks. The timer keeps a mux
# arc whose select is constant, so case analysis alone lets clk_core into every domain.
set_disable_timing -from A1 -to X [get_cells u_core/u_clock_reset/u_flash_clock_mux/u_cell]
set_disable_timing -from A1 -to X [get_cells u_core/u_clock_reset/u_spi_clock_mux/u_cell]
set_disable_timing -from A1 -to X [get_cells u_core/u_clock_reset/u_pix_clock_mux/u_cell]
# Cut clk_core from the line-buffer read clock. The select is a BIST register that moves only in mode mbist.
set_disable_timing -from A1 -to X [get_cells u_core/u_clock_reset/u_linebuf_clock_mux/u_cell]

# board load and drive
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# host SPI interface
set spi_inputs [get_ports {spi_cs_n spi_io[*]}]
set spi_outputs [get_ports {spi_io[*]}]
set_input_delay -clock clk_spi -max 8.0 $spi_inputs
set_input_delay -clock clk_spi -min 0.0 $spi_inputs
set_output_delay -clock clk_spi -max 9.0 $spi_outputs
set_output_delay -clock clk_spi -min 0.0 $spi_outputs

# flash interface
# The flash launches read data on the falling flash_sck edge, and the master captures it on the
# falling clk_flash edge one full flash cycle later.
set flash_inputs [get_ports {flash_io[*]}]
set flash_outputs [get_ports {flash_cs_n flash_io[*]}]
set_input_delay -clock flash_sck -clock_fall -max 18.0 $flash_inputs
set_input_delay -clock flash_sck -clock_fall -min 0.0 $flash_inputs
set_output_delay -clock flash_sck -max 15.0 $flash_outputs
set_output_delay -clock flash_sck -min 0.0 $flash_outputs

# display interface
# Display data leaves on the clk_pix edge that disp_pclk presents to the panel, and the panel
# samples at the next rising edge.
set display_outputs [get_ports {disp_rgb[*] disp_hsync disp_vsync disp_de}]
set_output_delay -clock disp_pclk -max 45.0 $display_outputs
set_output_delay -clock disp_pclk -min -2.0 $display_outputs

# interrupt
# Bound the level interrupt to one core cycle and drop its hold check, because the host reads it
# without a clock of this chip.
set_max_delay -ignore_clock_latency 9.71 -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# reset
# Bound the asynchronous reset to one core cycle and drop its hold check, because its release
# is synchronized in the core and display domains and falls while spi_cs_n is high in the SPI domain.
set_max_delay -ignore_clock_latency 9.71 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# flash domain reset
# Drop the removal check of the core reset into the flash domain. The timer takes the clk_flash
# edge that the same clk_core edge makes, but the flash master's busy flop, which enables the
# flash clock gate, is held low by that reset, so the first clk_flash edge comes at least one
# core cycle after the release. The bench checks that flash_sck stays low after every reset.
set_false_path -hold -from [get_cells u_core/u_clock_reset/core_soft_rst_n_reg] -to [get_clocks clk_flash]

# clock domain crossings
# Bound every crossing between core, SPI and pixel domains to the shorter period and drop its
# hold check, because each one passes a two-flop synchronizer or a Gray-coded FIFO pointer.
# The flash clock is divided from clk_core and counts with it. Its links to the SPI and pixel
# domains come from the scan chains, which shift on clk_core alone. The bounds also reach the
# scan inputs whose chain predecessor is in the other domain, which carry nothing while
# scan_en is low, and the line buffer's port B address and BIST pins, which stay static while
# the display reads (specification, section Timing exceptions).
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks clk_spi] -to [get_clocks {clk_core clk_flash}]
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks {clk_core clk_flash}] -to [get_clocks clk_spi]
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_flash}]
set_max_delay -ignore_clock_latency 9.71 -from [get_clocks {clk_core clk_flash}] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks {clk_spi clk_pix}] -to [get_clocks {clk_core clk_flash}]
set_false_path -hold -from [get_clocks {clk_core clk_flash}] -to [get_clocks {clk_spi clk_pix}]
