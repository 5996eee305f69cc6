// MBIST controller

module mbist_controller (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_start,
  input  logic engine_idle,
  input  logic display_active,
  output logic bist_active,
  output logic [9:0] bist_address,
  output logic bist_write,
  output logic bist_read,
  output logic bist_polarity,
  output logic bist_expect,
  output logic bist_clear,
  output logic bist_busy,
  output logic bist_done,
  output logic bist_refused,
  output logic store_reinit,
  output logic linebuf_bist_select
);

  typedef enum logic [2:0] {
    IDLE,
    DISPLAY_STOP,
    SETTLE,
    MARCH,
    DRAIN
  } state_t;

  state_t state;
  logic [2:0] element;
  logic phase;
  logic [9:0] address;
  logic [5:0] wait_count;
  logic element_down;
  logic element_two_ops;
  logic last_op;
  logic last_address;

  // Decode the March C- element
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_two_ops = (element != 3'd0) && (element != 3'd5);
  assign last_op = !element_two_ops || phase;
  assign last_address = element_down ? (address == 10'd0) : (address == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 10'd0;
      wait_count <= 6'd0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      bist_clear <= 1'b0;
      store_reinit <= 1'b0;
      linebuf_bist_select <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      bist_clear <= 1'b0;
      store_reinit <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_start && engine_idle) begin
            state <= DISPLAY_STOP;
            bist_busy <= 1'b1;
            bist_refused <= 1'b0;
            bist_clear <= 1'b1;
            wait_count <= 6'd0;
          end else if (bist_start) begin
            bist_refused <= 1'b1;
          end
        end

        // Let the scanout finish its reads and drop its row lock before the macros are taken
        DISPLAY_STOP: begin
          if (!display_active) begin
            state <= SETTLE;
          end
        end

        // Wait for the display domain to enter reset before switching its clock
        SETTLE: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'd8) begin
            linebuf_bist_select <= 1'b1;
          end
          if (wait_count == 6'd31) begin
            state <= MARCH;
            element <= 3'd0;
            phase <= 1'b0;
            address <= 10'd0;
          end
        end

        MARCH: begin
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 10'd1 : address + 10'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              wait_count <= 6'd0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'd7) begin
            state <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            store_reinit <= 1'b1;
            linebuf_bist_select <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Register the broadcast bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_address <= 10'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_polarity <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_active <= (state != IDLE) && (state != DISPLAY_STOP);
      bist_address <= address;
      bist_write <= (state == MARCH) && (element == 3'd0 || phase);
      bist_read <= (state == MARCH) && element != 3'd0 && !phase;
      bist_polarity <= (element == 3'd1) || (element == 3'd3);
      bist_expect <= (element == 3'd2) || (element == 3'd4);
    end
  end

endmodule
