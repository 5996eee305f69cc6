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
# The tester drives the chain inputs, scan_en and spi_cs_n 10 ns from clk_scan and strobes the
# chain outputs 10 ns before it (GRANULITE-TCR specification, section Scan). spi_io and flash_io
# carry the chain inputs, and their output budget has no path behind it, because test_mode
# holds their pad enables low.
[[timing.port]]
name = ["spi_cs_n", "spi_io*", "flash_io*", "scan_en", "disp_rgb[0]", "disp_rgb[1]", "disp_rgb[2]", "disp_rgb[3]", "disp_rgb[4]", "disp_rgb[5]", "disp_rgb[6]", "disp_rgb[7]"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The tester masks the other outputs during shift, so they need only settle by the end of the
# scan cycle (same section).
[[timing.port]]
name = ["disp_rgb[8]", "disp_rgb[9]", "disp_rgb[10]", "disp_rgb[11]", "disp_rgb[12]", "disp_rgb[13]", "disp_rgb[14]", "disp_rgb[15]", "disp_hsync", "disp_vsync", "disp_de", "disp_pclk", "flash_sck", "flash_cs_n", "irq"]
modes = ["shift"]
output_ns = [0.0, 0.0]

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

# clock domain crossings
# Schemes follow the GRANULITE-TCR specification, section Clocks, resets and modes.

# synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_bridge.write_gray[*]_reg", "u_core.u_host_bridge.read_gray[*]_reg"]
reason = "Gray-coded write and read pointers of the two-entry host bridge FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_bridge.request_toggle_reg", "u_core.u_host_bridge.response_toggle_reg", "u_core.u_host_bridge.error_toggle_reg", "u_core.u_host_bridge.error_seen_reg", "u_core.u_host_bridge.core_ready_reg"]
reason = "Read request and response toggles, the dropped-write toggle and its echo, and the core ready level of the host bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.half_busy[*]_reg", "u_core.u_host_bridge.engine_idle_core_reg", "u_core.u_host_bridge.display_active_core_reg"]
reason = "Status levels for the host's status byte, each taken on its own. Engine idle and display active are registered in clk_core before they cross"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.pix_frame_start_toggle_reg", "u_core.pix_line_done_toggle_reg", "u_core.pix_line_end_toggle_reg"]
reason = "Frame start, line done and line end events of the display timing, sent as toggles to the scanout decoder"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.timing_request_reg", "u_core.timing_acknowledge_reg"]
reason = "Request and acknowledge toggles that hand the display timing shadow registers to clk_pix"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.display_run_reg"]
to = ["u_core.u_clock_reset.u_core_reset_sync.*", "u_core.u_clock_reset.u_pix_reset_sync.*"]
modes = ["func", "mbist"]
reason = "The pad reset and the display run bit are asserted asynchronously and released through the core and display reset synchronisers"

[[crossing]]
scheme = "static"
from = ["rst_n"]
to = ["spi_io_out[*]_reg", "u_core.status_*_reg", "u_core.u_host_spi_target.*", "u_core.u_host_bridge.write_pointer[*]_reg", "u_core.u_host_bridge.write_list_reg", "u_core.u_host_bridge.write_gray[*]_reg", "u_core.u_host_bridge.request_toggle_reg", "u_core.u_host_bridge.request_address[*]_reg", "u_core.u_host_bridge.u_read_pointer_sync.stage1[*]_reg", "u_core.u_host_bridge.read_gray_spi[*]_reg", "u_core.u_host_bridge.u_core_state_sync.stage1[*]_reg", "u_core.u_host_bridge.ready_spi_reg", "u_core.u_host_bridge.response_toggle_spi_reg", "u_core.u_host_bridge.error_toggle_spi_reg", "u_core.u_host_bridge.ready_history[*]_reg", "u_core.u_host_bridge.error_toggle_late_reg", "u_core.u_host_bridge.error_seen_reg"]
modes = ["func", "mbist"]
reason = "The SPI domain is reset straight from rst_n, which the host releases while spi_cs_n is high and spi_sck idle, at least 100 ns before a transfer starts"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_bridge.entry_list[*]_reg", "u_core.u_host_bridge.entry_address[*][*]_reg", "u_core.u_host_bridge.entry_data[*][*]_reg"]
reason = "Host bridge FIFO entries, read by clk_core only after the synchronised write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_bridge.request_address[*]_reg"]
reason = "Register read address, held from the request toggle until the response and used only after the synchronised toggle starts the read"

[[crossing]]
scheme = "qualified"
from = ["u_core.host_read_data[*]_reg"]
reason = "Register read data, held until the next read and taken in clk_spi only once the synchronised response toggle matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_core.shadow_*"]
reason = "Display timing shadow registers, held while the timing request is open and taken in clk_pix when the synchronised request differs from the acknowledge"

# line buffer read port
# Port B of the line buffer runs on clk_pix, or on clk_core while the BIST register selects it.
# The select changes only while the display domain is held in reset, before the March starts
# and after it has drained.
[[crossing]]
scheme = "static"
from = ["u_core.u_display_timing.*", "_*_"]
to = ["u_core.u_scanout_decoder.u_sram.u_macro.B_ADDR"]
reason = "Port B is addressed by the display timing in clk_pix, which is its own clock in operation. During MBIST the display domain is held in reset, so the address is constant"

[[crossing]]
scheme = "static"
from = ["u_core.u_scanout_decoder.bist_*"]
to = ["u_core.u_scanout_decoder.u_sram.u_macro.B_BIST_*"]
reason = "Port B's BIST memory enable, read enable and address move only during the March, after port B has been switched to clk_core. Outside a run the memory enable is low"

[[crossing]]
scheme = "static"
from = ["u_core.linebuf_read_data[*]_reg"]
to = ["core_disp_rgb[*]_reg"]
reason = "The port B capture register runs on clk_pix in operation. During MBIST the display outputs are held in reset"

[[crossing]]
scheme = "static"
from = ["u_core.linebuf_read_data[*]_reg"]
reason = "The collar compares the capture register only in March reads, when port B runs on clk_core. Its fail flag and address, and the clock gate that synthesis puts on their enable, take nothing from it otherwise"

# scan shift
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode every domain reset comes straight from rst_n, which the tester moves only while clk_scan is stopped"

# drc decks
# The kit's extra rules are left out, as at a release of over 10,000 cells: on route-15 they
# took 55 of the drc check's 81 minutes and found nothing.
[decks]
extra_rules = false

# power and static drop
# The workload runs the pixel clock at the 100 ns of func. Each supply is fed at its supply
# pads: VDD and VSS on the pad's supply pin where its strap to the core ring lands, IOVDD and
# IOVSS on the TopMetal2 ring pin of each I/O supply pad.
[power]
workload = "test=workload,case=workload +fast_pixel_ns=100"
sources.VDD = [["TopMetal2", 965.0, 2771.0], ["TopMetal2", 1656.0, 2771.0], ["TopMetal2", 2348.0, 2771.0], ["TopMetal2", 289.0, 979.0], ["TopMetal2", 289.0, 2017.0]]
sources.VSS = [["TopMetal1", 1128.0, 2751.0], ["TopMetal1", 1828.0, 2751.0], ["TopMetal1", 2527.5, 2751.0], ["TopMetal2", 309.0, 1144.655], ["TopMetal2", 309.0, 2181.655]]
sources.IOVDD = [["TopMetal2", 218.75, 2694.0], ["TopMetal2", 2694.0, 2841.25], ["TopMetal2", 2841.25, 2694.0], ["TopMetal2", 2694.0, 218.75]]
sources.IOVSS = [["TopMetal2", 270.0, 446.0], ["TopMetal2", 446.0, 2790.0], ["TopMetal2", 2790.0, 446.0], ["TopMetal2", 446.0, 270.0]]
