include = "signoff/granulite.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# corners with the pad ring's views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board load
# Every output and bidirectional pad drives the 10 pF that the SDC sets in every mode.
[[timing.port]]
name = ["spi_io*", "flash_sck", "flash_cs_n", "flash_io*", "disp_*", "irq"]
load_ff = 10000

# Hold the pads' outside pins to their tables rather than to their own limit. The 10 pF board
# load is above the pads' max_capacitance of about 2.1 pF and inside their delay tables, which
# reach 15 pF.
[[timing.macro_pin]]
name = ["u_pad_spi_io_*/pad", "u_pad_flash_*/pad", "u_pad_disp_*/pad", "u_pad_irq/pad"]
reason = "10 pF board load on the output pads, above their 2.1 pF limit and within their 15 pF tables"

# scan shift
# The tester drives the chain inputs and spi_cs_n and strobes every output 10 ns from clk_scan
# (GRANULITE-TCR specification, section Scan). spi_io and flash_io carry the chain inputs, and
# their output budget has no path behind it, because test_mode holds their pad enables low.
[[timing.port]]
name = ["spi_cs_n", "spi_io*", "flash_io*", "scan_en", "disp_*", "flash_sck", "flash_cs_n", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# display bus in memory BIST
# The display is held in reset with disp_pclk stopped for the whole run, so its outputs keep
# the functional budget only to leave none of them unconstrained.
[[timing.port]]
name = ["disp_rgb*", "disp_hsync", "disp_vsync", "disp_de"]
modes = ["mbist"]
output_ns = [-2.0, 45.0]

# memories, with the bench's own models
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# scan
# Placement replaces every flop by a scan flop and stitches eight chains from the spi_io and
# flash_io pads to disp_rgb[7:0], so scan_en low gives the functional netlist.
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops and their chains are added after synthesis by the flow's floorplan and scan stages"
