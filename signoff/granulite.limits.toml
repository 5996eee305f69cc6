# GRANULITE-TCR chip, QFN-56, IHP SG13G2: targets of the specification
kind = "block"
kit = "ihp-sg13g2"

# The specification estimates about 32,000 cells, and this ceiling is twice that. At RTL
# freeze the design synthesizes to about 65,000 cells at 2 pixels a cycle, within the size
# check's 1.5 times the ceiling, so the ceiling stays.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

[decks]
density = true

# core clock from its pad, functional and MBIST
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 9.71
uncertainty_ns = [0.05, 0.2913]

# flash clock, core clock divided by four, and its forwarded copy on flash_sck
[[timing.clock]]
name = ["clk_flash", "flash_sck"]
modes = ["func", "mbist"]
period_ns = 38.84
uncertainty_ns = [0.05, 1.1652]

# host SPI clock from spi_sck
[[timing.clock]]
name = ["clk_spi"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# pixel clock from pclk_in, and its forwarded copy on disp_pclk
[[timing.clock]]
name = ["clk_pix", "disp_pclk"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift clock on the clk_core pad
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# host SPI pads, against spi_sck
[[timing.port]]
name = ["spi_cs_n", "spi_io*"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# flash pads, against the forwarded flash_sck
[[timing.port]]
name = ["flash_cs_n", "flash_io*"]
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 15.0]

# display bus, against the forwarded disp_pclk
[[timing.port]]
name = ["disp_rgb*", "disp_hsync", "disp_vsync", "disp_de"]
modes = ["func"]
output_ns = [-2.0, 45.0]

# rebuild time of a tile under one full-tile fill, at two pixels per cycle
[[goal]]
figure = "bench_tile_cycles"
max = 450

# March C- over all twelve macros
[[goal]]
figure = "bench_mbist_cycles"
max = 11000

# outline at RTL freeze
# 53% of the area left by macros, halos and keep-out, for about 1.15 mm2 of cells at global
# placement, gives a core of about 2,280 um and, with a 390 um pad ring and margin on each
# side, a die of about 3,060 um. The ceiling is a die of 3,065 um square.
[[goal]]
figure = "die_area_um2"
max = 9400000
