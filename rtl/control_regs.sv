// Control and status registers

module control_regs
  import granulite_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_write,
  input  logic reg_read,
  input  logic [7:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic reg_read_valid,
  output logic kick_valid,
  output logic kick_half,
  output logic [8:0] kick_count,
  output logic display_enable,
  output logic soft_core_reset,
  output logic soft_display_reset,
  output logic bist_start,
  input  logic display_run,
  output logic [7:0] shadow_h_front,
  output logic [7:0] shadow_h_sync,
  output logic [7:0] shadow_h_back,
  output logic [7:0] shadow_v_front,
  output logic [7:0] shadow_v_sync,
  output logic [7:0] shadow_v_back,
  output logic timing_request,
  input  logic timing_acknowledge,
  input  logic [1:0] half_busy,
  input  logic engine_idle,
  input  logic [1:0] batch_done,
  input  logic [10:0] pool_free_count,
  input  logic [10:0] pool_deficit,
  input  logic engine_error,
  input  logic display_active,
  input  logic pclk_lost,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_refused,
  input  logic [11:0] bist_fail,
  input  logic [12*10-1:0] bist_fail_address,
  input  logic tile_cycles_valid,
  input  logic [15:0] tile_cycles,
  output logic irq
);

  logic [7:0] h_front;
  logic [7:0] h_sync;
  logic [7:0] h_back;
  logic [7:0] v_front;
  logic [7:0] v_sync;
  logic [7:0] v_back;
  logic acknowledge_synced;
  logic timing_restart;
  logic timing_changed;
  logic irq_batch_enable;
  logic irq_bist_enable;
  logic irq_pclk_lost_enable;
  logic [3:0] irq_status;
  logic pclk_lost_seen;
  logic pclk_lost_rise;
  logic pclk_lost_status;
  logic [31:0] read_value;
  logic [3:0] fail_index;
  logic [15:0] tile_cycles_max;
  logic [15:0] bist_cycles;
  logic bist_busy_seen;
  logic bist_done_status;

  assign pclk_lost_rise = pclk_lost && !pclk_lost_seen;
  assign fail_index = reg_address[3:0];

  // Write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      display_enable <= 1'b0;
      irq_batch_enable <= 1'b0;
      irq_bist_enable <= 1'b0;
      irq_pclk_lost_enable <= 1'b0;
      h_front <= H_FRONT_RESET;
      h_sync <= H_SYNC_RESET;
      h_back <= H_BACK_RESET;
      v_front <= V_FRONT_RESET;
      v_sync <= V_SYNC_RESET;
      v_back <= V_BACK_RESET;
      kick_valid <= 1'b0;
      kick_half <= 1'b0;
      kick_count <= 9'd0;
      soft_core_reset <= 1'b0;
      soft_display_reset <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      kick_valid <= 1'b0;
      soft_core_reset <= 1'b0;
      soft_display_reset <= 1'b0;
      bist_start <= 1'b0;
      if (pclk_lost_rise) begin
        display_enable <= 1'b0;
      end
      if (reg_write) begin
        case (reg_address)
          REG_CONTROL: begin
            display_enable <= reg_write_data[0];
            irq_batch_enable <= reg_write_data[1];
            irq_bist_enable <= reg_write_data[2];
            irq_pclk_lost_enable <= reg_write_data[3];
          end
          REG_KICK: begin
            kick_valid <= !bist_busy;
            kick_count <= reg_write_data[8:0];
            kick_half <= reg_write_data[15];
          end
          REG_SOFT_RESET: begin
            soft_core_reset <= reg_write_data[0];
            soft_display_reset <= reg_write_data[1];
          end
          REG_H_TIMING: begin
            h_front <= reg_write_data[7:0];
            h_sync <= reg_write_data[15:8];
            h_back <= reg_write_data[23:16];
          end
          REG_V_TIMING: begin
            v_front <= reg_write_data[7:0];
            v_sync <= reg_write_data[15:8];
            v_back <= reg_write_data[23:16];
          end
          REG_BIST_CONTROL: begin
            bist_start <= reg_write_data[0];
          end
          default: ;
        endcase
      end
    end
  end

  // Hand the timing registers to the display domain
  // The shadow copy changes only while no request is open, so the display domain can take it
  // once its synchronised request differs from its acknowledge.
  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(timing_acknowledge),
    .q(acknowledge_synced)
  );

  assign timing_changed = {shadow_v_back, shadow_v_sync, shadow_v_front, shadow_h_back, shadow_h_sync, shadow_h_front} != {v_back, v_sync, v_front, h_back, h_sync, h_front};

  // Restart the handshake while the display domain is in reset, which clears its acknowledge.
  // Keep the request open until the cleared acknowledge has crossed, so a stale one is never
  // taken as the answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_restart <= 1'b1;
    end else if (!display_run) begin
      timing_restart <= 1'b1;
    end else if (!acknowledge_synced) begin
      timing_restart <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_h_front <= H_FRONT_RESET;
      shadow_h_sync <= H_SYNC_RESET;
      shadow_h_back <= H_BACK_RESET;
      shadow_v_front <= V_FRONT_RESET;
      shadow_v_sync <= V_SYNC_RESET;
      shadow_v_back <= V_BACK_RESET;
      timing_request <= 1'b0;
    end else if (timing_restart || !display_run || (timing_request == acknowledge_synced && timing_changed)) begin
      shadow_h_front <= h_front;
      shadow_h_sync <= h_sync;
      shadow_h_back <= h_back;
      shadow_v_front <= v_front;
      shadow_v_sync <= v_sync;
      shadow_v_back <= v_back;
      timing_request <= (timing_restart || !display_run) ? 1'b1 : !timing_request;
    end
  end

  // Collect interrupt events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      pclk_lost_seen <= 1'b0;
    end else begin
      pclk_lost_seen <= pclk_lost;
      if (reg_write && reg_address == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~reg_write_data[3:0]) | {pclk_lost_rise, bist_done, batch_done};
      end else begin
        irq_status <= irq_status | {pclk_lost_rise, bist_done, batch_done};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_batch_enable && (irq_status[1:0] != 2'b00)) || (irq_bist_enable && irq_status[2]) || (irq_pclk_lost_enable && irq_status[3]);
    end
  end

  // Hold the pixel clock loss until the display is enabled again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pclk_lost_status <= 1'b0;
    end else if (pclk_lost_rise) begin
      pclk_lost_status <= 1'b1;
    end else if (reg_write && reg_address == REG_CONTROL && reg_write_data[0]) begin
      pclk_lost_status <= 1'b0;
    end
  end

  // Keep the longest tile rebuild, cleared by a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_cycles_max <= 16'd0;
    end else if (reg_write && reg_address == REG_TILE_CYCLES) begin
      tile_cycles_max <= 16'd0;
    end else if (tile_cycles_valid && tile_cycles > tile_cycles_max) begin
      tile_cycles_max <= tile_cycles;
    end
  end

  // Count the cycles of the last MBIST run, and hold its end until the next run starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cycles <= 16'd0;
      bist_busy_seen <= 1'b0;
      bist_done_status <= 1'b0;
    end else begin
      bist_busy_seen <= bist_busy;
      if (bist_busy && !bist_busy_seen) begin
        bist_cycles <= 16'd1;
        bist_done_status <= 1'b0;
      end else if (bist_busy) begin
        bist_cycles <= bist_cycles + 16'd1;
      end
      if (bist_done) begin
        bist_done_status <= 1'b1;
      end
    end
  end

  // Read side
  always_comb begin
    read_value = 32'd0;
    case (reg_address)
      REG_ID: read_value = CHIP_ID;
      REG_CONTROL: read_value = {28'd0, irq_pclk_lost_enable, irq_bist_enable, irq_batch_enable, display_enable};
      REG_STATUS: read_value = {25'd0, engine_error, bist_busy, pclk_lost_status, display_active, engine_idle, half_busy};
      REG_IRQ_STATUS: read_value = {28'd0, irq_status};
      REG_H_TIMING: read_value = {8'd0, h_back, h_sync, h_front};
      REG_V_TIMING: read_value = {8'd0, v_back, v_sync, v_front};
      REG_BIST_STATUS: read_value = {16'd0, bist_fail, 1'b0, bist_refused, bist_done_status, bist_busy};
      REG_POOL_STATUS: read_value = {5'd0, pool_deficit, 5'd0, pool_free_count};
      REG_TILE_CYCLES: read_value = {16'd0, tile_cycles_max};
      REG_BIST_CYCLES: read_value = {16'd0, bist_cycles};
      default: begin
        if (reg_address[7:4] == 4'h1 && fail_index < 4'd12) begin
          read_value = {22'd0, bist_fail_address[10*fail_index +: 10]};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= 32'd0;
      reg_read_valid <= 1'b0;
    end else begin
      reg_read_valid <= reg_read;
      if (reg_read) begin
        reg_read_data <= read_value;
      end
    end
  end

endmodule
