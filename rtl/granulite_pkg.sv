// GRANULITE-TCR parameters

package granulite_pkg;

  // Rendering and pool
  localparam int RENDER_PIXELS = 2;
  localparam int POOL_LOW_MARK = 17;
  localparam int POOL_HIGH_MARK = 27;
  localparam int POOL_FIRST_CHUNK = 8;
  localparam int CHUNK_COUNT = 1024;
  localparam int CHUNK_BITS = 512;
  localparam int PAYLOAD_BITS = 502;

  // Tile and screen sizes
  localparam int TILE_SIZE = 16;
  localparam int SCREEN_WIDTH = 240;
  localparam int SCREEN_HEIGHT = 240;
  localparam int TILE_COLUMNS = 15;
  localparam int TILE_ROWS = 15;
  localparam int TILE_TOTAL = 225;
  localparam int LIST_WORDS = 512;
  localparam int LIST_HALF_WORDS = 256;

  // Memory macros
  localparam int MACRO_COUNT = 12;
  localparam int MACRO_DISPLAY_LIST = 8;
  localparam int MACRO_RENDER_BUFFER_0 = 9;
  localparam int MACRO_RENDER_BUFFER_1 = 10;
  localparam int MACRO_LINE_BUFFER = 11;

  // Host opcodes
  localparam logic [7:0] SPI_WRITE_REG = 8'h01;
  localparam logic [7:0] SPI_READ_REG = 8'h02;
  localparam logic [7:0] SPI_WRITE_LIST = 8'h03;
  localparam logic [7:0] SPI_READ_STATUS = 8'h05;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h03;
  localparam logic [7:0] REG_KICK = 8'h04;
  localparam logic [7:0] REG_SOFT_RESET = 8'h05;
  localparam logic [7:0] REG_H_TIMING = 8'h06;
  localparam logic [7:0] REG_V_TIMING = 8'h07;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h08;
  localparam logic [7:0] REG_BIST_STATUS = 8'h09;
  localparam logic [7:0] REG_POOL_STATUS = 8'h0A;
  localparam logic [7:0] REG_TILE_CYCLES = 8'h0B;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h0C;
  localparam logic [7:0] REG_BIST_FAIL_ADDRESS = 8'h10;
  localparam logic [31:0] CHIP_ID = 32'h4752_4E31;

  // Display timing reset values
  localparam logic [7:0] H_FRONT_RESET = 8'd8;
  localparam logic [7:0] H_SYNC_RESET = 8'd4;
  localparam logic [7:0] H_BACK_RESET = 8'd8;
  localparam logic [7:0] V_FRONT_RESET = 8'd4;
  localparam logic [7:0] V_SYNC_RESET = 8'd2;
  localparam logic [7:0] V_BACK_RESET = 8'd4;

  // Flash
  localparam logic [7:0] FLASH_READ_QUAD = 8'hEB;

endpackage
