// MBIST sequencer
module mfib_mbist_sequencer
  import mfib_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start_toggle,
  input  logic               tap_active,
  input  logic [RECORDS-1:0] fail,
  output logic               busy,
  output logic               mbist_en,
  output logic               mbist_clear,
  output logic               mbist_we,
  output logic               mbist_re,
  output logic [7:0]         mbist_addr,
  output logic               mbist_inv,
  output logic               done,
  output logic               pass,
  output logic               aborted
);

  // cycles from a command at the slice ports to the record update
  localparam int COMPARE_LATENCY = 4;

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    MARCH = 2'd2,
    FLUSH = 2'd3
  } sequencer_state_t;

  logic start_sync;
  logic start_delayed;
  logic start_seen;
  logic start;
  logic tap_active_sync;
  logic tap_reset;

  // Bring the start toggle and the TAP reset level into clk
  mfib_sync u_sync_start (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_sync)
  );

  mfib_sync u_sync_tap_active (
    .clk (clk),
    .d   (tap_active),
    .q   (tap_active_sync)
  );

  // Delay the toggle one cycle beyond the TAP reset level, which trst may change at the same moment
  always_ff @(posedge clk) begin
    start_delayed <= start_sync;
    start_seen <= start_delayed;
  end

  assign start = start_delayed ^ start_seen;
  assign tap_reset = ~tap_active_sync;

  sequencer_state_t state;
  logic [7:0]       wait_count;
  logic             background;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             second;

  logic down;
  logic single;
  logic element_done;
  logic last_address;
  logic last_op;
  logic read_op;
  logic write_op;
  logic value;

  // Decode the march position
  assign down = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign single = (element == UP_W0) | (element == UP_R0);
  assign element_done = single | second;
  assign last_address = down ? (address == 8'h00) : (address == 8'hFF);
  assign last_op = background & (element == UP_R0) & last_address;
  assign read_op = (element != UP_W0) & ~second;
  assign write_op = (element == UP_W0) | second;

  // Pick the written or expected data: 0 is the background, 1 its inverse
  always_comb begin
    case (element)
      UP_R0_W1, DOWN_R0_W1: value = second;
      UP_R1_W0, DOWN_R1_W0: value = ~second;
      default:              value = 1'b0;
    endcase
  end

  logic any_fail;

  // Gather the fail bits of every macro
  always_ff @(posedge clk)
    any_fail <= |fail;

  // Sequence the run. A core reset aborts a run under way and also a start that it meets, so that every start
  // ends in done or in aborted.
  always_ff @(posedge clk) begin
    if (tap_reset) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      aborted <= 1'b0;
    end else if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      aborted <= aborted | (state != IDLE) | start;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            aborted <= 1'b0;
            wait_count <= 8'(MBIST_DRAIN - 1);
            background <= 1'b0;
            element <= UP_W0;
            address <= 8'h00;
            second <= 1'b0;
          end
        end
        DRAIN: begin
          if (wait_count == '0)
            state <= MARCH;
          else
            wait_count <= wait_count - 8'd1;
        end
        MARCH: begin
          if (last_op) begin
            state <= FLUSH;
            wait_count <= 8'(COMPARE_LATENCY + 1);
          end
          if (!element_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (element == UP_R0) begin
              background <= 1'b1;
              element <= UP_W0;
              address <= 8'h00;
            end else begin
              element <= element + 3'd1;
              address <= ((element == UP_R1_W0) | (element == DOWN_R0_W1)) ? 8'hFF : 8'h00;
            end
          end
        end
        FLUSH: begin
          if (wait_count == '0) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            pass <= ~any_fail;
          end else begin
            wait_count <= wait_count - 8'd1;
          end
        end
      endcase
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    mbist_addr <= address;
    mbist_inv <= value ^ background;
    if (rst) begin
      mbist_en <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_we <= 1'b0;
      mbist_re <= 1'b0;
    end else begin
      mbist_en <= (state == MARCH) | (state == FLUSH);
      mbist_clear <= tap_reset | ((state == IDLE) & start);
      mbist_we <= (state == MARCH) & write_op;
      mbist_re <= (state == MARCH) & read_op;
    end
  end

endmodule
