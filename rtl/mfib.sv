// Multicast route lookup engine
module mfib
  import mfib_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [95:0] req_data,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,
  input  logic        jtag_trst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic core_clk;
  logic core_reset;
  logic test_mode;
  logic test_mode_request;
  logic two_pulse_request;
  logic scan_allow;
  logic core_scan_en;

  // Clock controller
  mfib_clock_controller u_clock_controller (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode_request (test_mode_request),
    .two_pulse_request (two_pulse_request),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .test_mode         (test_mode),
    .scan_allow        (scan_allow)
  );

  // Qualify scan_en with test mode. Every SE pin of the core, in the top and in
  // the slices, is driven from this gate, so outside test mode scan_en reaches
  // no register.
  AND2x2_ASAP7_75t_R u_scan_enable_gate (
    .A (scan_en),
    .B (scan_allow),
    .Y (core_scan_en)
  );

  logic [SLICES-1:0] slice_reset;
  logic              top_reset_fanout;
  logic              top_reset;

  // Fan the reset out, two registers deep to every stage
  always_ff @(posedge core_clk) begin
    slice_reset <= {SLICES{core_reset}};
    top_reset_fanout <= core_reset;
    top_reset <= top_reset_fanout;
  end

  logic              mbist_busy;
  logic [WALK_W-1:0] decoded_walk;

  // Request register and decoder
  mfib_request u_request (
    .clk       (core_clk),
    .rst       (top_reset),
    .port_open (~mbist_busy),
    .req_valid (req_valid),
    .req_data  (req_data),
    .walk      (decoded_walk)
  );

  logic [SLICES:0][WALK_W-1:0]    spine;
  logic [SLICES-1:0][WALK_W-1:0]  slice_walk_out;
  logic                           mbist_en;
  logic                           mbist_clear;
  logic                           mbist_we;
  logic                           mbist_re;
  logic [7:0]                     mbist_addr;
  logic                           mbist_inv;
  logic [SLICES-1:0][MACROS-1:0]  mbist_fail;
  logic [SLICES-1:0][8*MACROS-1:0] mbist_fail_addr;

  // Scan chain links. Top chain c enters at scan_in[c] and runs through slice
  // chains 3c to 3c+2, counted 16 a slice in walk order; the flow adds the top's
  // own flops behind the last of them when it stitches the chains.
  localparam int SLICE_CHAINS = 16;
  localparam int SEGMENTS     = SLICES * SLICE_CHAINS / 32;

  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar g = 0; g < SLICES * SLICE_CHAINS; g++) begin : g_scan_link
    if (g % SEGMENTS == 0) begin : g_entry
      assign slice_scan_in[g] = scan_in[g / SEGMENTS];
    end else begin : g_hop
      assign slice_scan_in[g] = slice_scan_out[g - 1];
    end
  end

  // First spine register
  always_ff @(posedge core_clk) begin
    spine[0] <= decoded_walk;
    if (top_reset)
      spine[0][W_VALID] <= 1'b0;
  end

  // Slices, each followed by a spine register
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    mfib_slice u_slice (
      .clk             (core_clk),
      .rst             (slice_reset[k]),
      .cfg_slice_id    (3'(k)),
      .walk_in         (spine[k]),
      .walk_out        (slice_walk_out[k]),
      .test_mode       (test_mode),
      .scan_en         (core_scan_en),
      .scan_in         (slice_scan_in[k*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out        (slice_scan_out[k*SLICE_CHAINS +: SLICE_CHAINS]),
      .mbist_en        (mbist_en),
      .mbist_clear     (mbist_clear),
      .mbist_we        (mbist_we),
      .mbist_re        (mbist_re),
      .mbist_addr      (mbist_addr),
      .mbist_inv       (mbist_inv),
      .mbist_fail      (mbist_fail[k]),
      .mbist_fail_addr (mbist_fail_addr[k])
    );

    always_ff @(posedge core_clk) begin
      spine[k + 1] <= slice_walk_out[k];
      if (top_reset)
        spine[k + 1][W_VALID] <= 1'b0;
    end
  end

  logic        checked_valid;
  logic [1:0]  checked_kind;
  logic        checked_error;
  logic [2:0]  checked_class;
  logic [19:0] checked_index;
  logic [11:0] checked_tag;
  logic [55:0] checked_data;
  logic        checked_rpf_pass;

  // RPF check register
  mfib_rpf_check u_rpf_check (
    .clk       (core_clk),
    .rst       (top_reset),
    .walk      (spine[SLICES]),
    .valid     (checked_valid),
    .kind      (checked_kind),
    .error     (checked_error),
    .hit_class (checked_class),
    .index     (checked_index),
    .tag       (checked_tag),
    .data      (checked_data),
    .rpf_pass  (checked_rpf_pass)
  );

  // Result register
  mfib_result u_result (
    .clk       (core_clk),
    .rst       (top_reset),
    .test_mode (test_mode),
    .valid     (checked_valid),
    .kind      (checked_kind),
    .error     (checked_error),
    .hit_class (checked_class),
    .index     (checked_index),
    .tag       (checked_tag),
    .data      (checked_data),
    .rpf_pass  (checked_rpf_pass),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

  logic                 mbist_start;
  logic                 tap_active;
  logic                 mbist_done;
  logic                 mbist_pass;
  logic                 mbist_aborted;
  logic [9*RECORDS-1:0] mbist_records;

  // MBIST sequencer
  mfib_mbist_sequencer u_mbist_sequencer (
    .clk          (core_clk),
    .rst          (top_reset),
    .start_toggle (mbist_start),
    .tap_active   (tap_active),
    .fail         (mbist_fail),
    .busy         (mbist_busy),
    .mbist_en     (mbist_en),
    .mbist_clear  (mbist_clear),
    .mbist_we     (mbist_we),
    .mbist_re     (mbist_re),
    .mbist_addr   (mbist_addr),
    .mbist_inv    (mbist_inv),
    .done         (mbist_done),
    .pass         (mbist_pass),
    .aborted      (mbist_aborted)
  );

  // Pack one record per macro: the fail bit above the first failing address
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    assign mbist_records[9 * r +: 9] = {mbist_fail[r / MACROS][r % MACROS], mbist_fail_addr[r / MACROS][8 * (r % MACROS) +: 8]};
  end

  // Test access port
  mfib_tap u_tap (
    .tck           (jtag_tck),
    .trst_n        (jtag_trst_n),
    .tms           (jtag_tms),
    .tdi           (jtag_tdi),
    .tdo           (jtag_tdo),
    .tdo_en        (jtag_tdo_en),
    .test_mode     (test_mode_request),
    .two_pulse     (two_pulse_request),
    .mbist_start   (mbist_start),
    .tap_active    (tap_active),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_aborted (mbist_aborted),
    .mbist_records (mbist_records)
  );

  assign scan_out = '0;

endmodule
