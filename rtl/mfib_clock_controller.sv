// Core clock and reset controller
module mfib_clock_controller (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode_request,
  input  logic two_pulse_request,
  output logic core_clk,
  output logic core_reset,
  output logic test_mode,
  output logic scan_allow
);

  localparam int EXIT_RESET_CYCLES = 16;

  logic rst_n_sync;
  logic test_mode_sync;
  logic two_pulse_sync;
  logic scan_en_sync;

  // Synchronize the controls
  mfib_sync u_sync_rst_n (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  mfib_sync u_sync_test_mode (
    .clk (clk),
    .d   (test_mode_request),
    .q   (test_mode_sync)
  );

  mfib_sync u_sync_two_pulse (
    .clk (clk),
    .d   (two_pulse_request),
    .q   (two_pulse_sync)
  );

  mfib_sync u_sync_scan_en (
    .clk (clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  logic                         test_mode_seen;
  logic                         test_exit;
  logic [EXIT_RESET_CYCLES-2:0] exit_shift;
  logic                         exit_running;

  // Detect the end of test mode
  always_ff @(posedge clk)
    test_mode_seen <= test_mode_sync;

  assign test_exit = test_mode_seen & ~test_mode_sync;

  // Time the reset that clears the last scan pattern: a shift register that
  // carries each test_exit pulse for 15 more cycles. It has no reset, so a
  // core reset during the exit cannot cut it short, and it flushes its
  // power-up value within 15 cycles of test_exit being known.
  always_ff @(posedge clk)
    exit_shift <= {exit_shift[EXIT_RESET_CYCLES-3:0], test_exit};

  assign exit_running = |exit_shift;

  // Drive the core reset
  always_ff @(posedge clk)
    core_reset <= ~rst_n_sync | test_exit | exit_running;

  // Hold test mode until the exit reset has reached every stage
  always_ff @(posedge clk)
    test_mode <= test_mode_sync | test_exit | exit_running;

  logic       scan_en_seen;
  logic       capture_start;
  logic [1:0] pulse_count;

  // Start the capture pulses when scan enable falls
  always_ff @(posedge clk)
    scan_en_seen <= scan_en_sync;

  assign capture_start = test_mode_sync & scan_en_seen & ~scan_en_sync;

  always_ff @(posedge clk) begin
    if (!test_mode_sync)
      pulse_count <= '0;
    else if (capture_start)
      pulse_count <= two_pulse_sync ? 2'd2 : 2'd1;
    else if (pulse_count != '0)
      pulse_count <= pulse_count - 2'd1;
  end

  logic scan_select;
  logic clock_enable;

  // Select the source; clk resumes one cycle after the scan branch is masked
  always_ff @(posedge clk) begin
    scan_select <= test_mode_sync;
    clock_enable <= (~test_mode_sync & ~scan_select) | (pulse_count != '0);
  end

  // Open the gate of the core's scan enable one cycle after the clk branch is
  // closed at test-mode entry, and shut it at the first edge after test mode
  // ends, two cycles before clk returns, so that no clk edge ever reaches a
  // register while its SE follows scan_en.
  always_ff @(posedge clk)
    scan_allow <= test_mode_sync & scan_select;

  mfib_clock_mux u_clock_mux (
    .clk          (clk),
    .clock_enable (clock_enable),
    .scan_clk     (scan_clk),
    .scan_enable  (scan_en),
    .scan_select  (scan_select),
    .clk_out      (core_clk)
  );

endmodule
