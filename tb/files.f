tb/granulite_tb_pkg.sv
tb/sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
tb/flash_model.sv
tb/panel_monitor.sv
tb/granulite_tb.sv
