// TAP access sequences and MBIST cycle counts for the test description
`timescale 1ps / 1ps

module tap_sequence_tb;
  import mfib_pkg::*;

  localparam int CLK_PERIOD = 943;
  localparam int TCK_PERIOD = 20000;
  localparam int PLANTED = 22;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic test_mode;
  logic two_pulse;
  logic mbist_start;
  logic tap_active;
  logic mbist_done;
  logic mbist_pass;
  logic mbist_aborted;
  logic [9*RECORDS-1:0] records = '0;
  logic [RECORDS-1:0] fail = '0;
  logic busy;
  logic mbist_en;
  logic mbist_clear;
  logic mbist_we;
  logic mbist_re;
  logic [7:0] mbist_addr;
  logic mbist_inv;

  mfib_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .test_mode     (test_mode),
    .two_pulse     (two_pulse),
    .mbist_start   (mbist_start),
    .tap_active    (tap_active),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_aborted (mbist_aborted),
    .mbist_records (records)
  );

  mfib_mbist_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .start_toggle (mbist_start),
    .tap_active   (tap_active),
    .fail         (fail),
    .busy         (busy),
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

  always #(CLK_PERIOD / 2) clk = ~clk;

  // count core cycles and march operations
  int clk_count = 0;
  int writes = 0;
  int reads = 0;
  always @(posedge clk) begin
    clk_count++;
    if (mbist_en && mbist_we)
      writes++;
    if (mbist_en && mbist_re)
      reads++;
  end

  int tck_count = 0;
  logic [STATUS_W+63:0] captured;

  // One TCK cycle: TMS and TDI change on the falling edge, TDO is sampled on the rising edge.
  task automatic clock_tap(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b1;
    tck_count++;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic ignored;
    clock_tap(tms_value, 1'b0, ignored);
  endtask

  // from Run-Test/Idle through Shift-IR, the code LSB first, back to Run-Test/Idle
  task automatic load_ir(input logic [3:0] code, output logic [3:0] seen);
    logic out;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, code[i], out);
      seen[i] = out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // from Run-Test/Idle through Shift-DR for count bits, back to Run-Test/Idle
  task automatic scan_dr(input int count, input logic [STATUS_W+63:0] data);
    logic out;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    captured = '0;
    for (int i = 0; i < count; i++) begin
      clock_tap(i == count - 1, data[i], out);
      captured[i] = out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // Length of the selected data register: the captured value comes out
  // first, then a single 1 shifted in behind zeros, so the last 1 seen is at
  // the register's length.
  task automatic register_length(input string name);
    logic [STATUS_W+63:0] data;
    int length;
    data = '0;
    data[0] = 1'b1;
    scan_dr(STATUS_W + 40, data);
    length = -1;
    for (int i = 0; i < STATUS_W + 40; i++)
      if (captured[i] === 1'b1)
        length = i;
    $display("MEASURE length_%s %0d", name, length);
  endtask

  int start_clk;
  int done_clk;
  int busy_clk;
  int reset_clk;
  int open_clk;
  int polls;
  logic [3:0] ir_seen;

  initial begin
    // TAP reset with trst_n, released with TMS high
    #(3 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    step(1'b1);
    step(1'b0);

    // IR capture value and IDCODE after reset
    tck_count = 0;
    load_ir(IR_IDCODE, ir_seen);
    $display("MEASURE ir_capture %b", ir_seen);
    $display("MEASURE tck_load_ir %0d", tck_count);
    tck_count = 0;
    scan_dr(32, '0);
    $display("MEASURE tck_scan_dr_32 %0d", tck_count);
    $display("MEASURE idcode %h", captured[31:0]);

    // register lengths
    register_length("IDCODE");
    load_ir(IR_BYPASS, ir_seen);
    register_length("BYPASS");
    load_ir(4'b0000, ir_seen);
    register_length("unlisted_0000");
    load_ir(IR_SCAN_CONFIG, ir_seen);
    register_length("SCAN_CONFIG");
    load_ir(IR_MBIST_STATUS, ir_seen);
    register_length("MBIST_STATUS");

    // the IR length, in the same way from its captured 0001
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    begin
      logic out;
      int length;
      length = -1;
      for (int i = 0; i < 12; i++) begin
        clock_tap(i == 11, i == 0, out);
        if (out === 1'b1)
          length = i;
      end
      $display("MEASURE length_IR %0d", length);
    end
    step(1'b1);
    step(1'b0);

    // SCAN_CONFIG write and read back
    load_ir(IR_SCAN_CONFIG, ir_seen);
    scan_dr(2, 2'b11);
    $display("MEASURE scan_config_outputs %b%b", two_pulse, test_mode);
    scan_dr(2, 2'b00);
    $display("MEASURE scan_config_readback %b", captured[1:0]);
    $display("MEASURE scan_config_outputs_after_clear %b%b", two_pulse, test_mode);

    // MBIST run with no failure: start, poll, read
    tck_count = 0;
    load_ir(IR_MBIST_CONTROL, ir_seen);
    scan_dr(1, 1'b1);
    $display("MEASURE tck_start %0d", tck_count);
    tck_count = 0;
    load_ir(IR_MBIST_STATUS, ir_seen);
    polls = 0;
    do begin
      scan_dr(3, '0);
      polls++;
    end while (captured[0] !== 1'b1 && polls < 2000);
    $display("MEASURE tck_poll_each 8");
    $display("MEASURE polls %0d", polls);
    $display("MEASURE poll_status %b", captured[2:0]);
    tck_count = 0;
    scan_dr(STATUS_W, '0);
    $display("MEASURE tck_read_status %0d", tck_count);
    $display("MEASURE status_done_pass_aborted %b", captured[2:0]);
    $display("MEASURE status_records_zero %0d", captured[STATUS_W-1:3] == '0);
    $display("MEASURE run_writes %0d", writes);
    $display("MEASURE run_reads %0d", reads);
    $display("MEASURE run_start_to_busy_clk %0d", busy_clk - start_clk);
    $display("MEASURE run_busy_to_done_clk %0d", done_clk - busy_clk);
    $display("MEASURE run_start_to_done_clk %0d", done_clk - start_clk);

    // MBIST run with one planted record: where it appears in MBIST_STATUS
    records[9 * PLANTED +: 9] = {1'b1, 8'hA5};
    fail[PLANTED] = 1'b1;
    load_ir(IR_MBIST_CONTROL, ir_seen);
    scan_dr(1, 1'b1);
    load_ir(IR_MBIST_STATUS, ir_seen);
    polls = 0;
    do begin
      scan_dr(3, '0);
      polls++;
    end while (captured[0] !== 1'b1 && polls < 2000);
    scan_dr(STATUS_W, '0);
    $display("MEASURE planted_record %0d", PLANTED);
    $display("MEASURE planted_status_done_pass_aborted %b", captured[2:0]);
    for (int i = 3; i < STATUS_W; i++)
      if (captured[i] === 1'b1)
        $display("MEASURE planted_status_bit %0d", i);

    // TAP reset by TMS during a run, from Run-Test/Idle
    load_ir(IR_MBIST_CONTROL, ir_seen);
    scan_dr(1, 1'b1);
    repeat (100) @(posedge clk);
    repeat (3) step(1'b1);
    repeat (8) @(posedge clk);
    $display("MEASURE tap_reset_busy %b", busy);
    $display("MEASURE tap_reset_to_open_clk %0d", open_clk - reset_clk);
    step(1'b0);

    // jtag_trst_n 2 ns after the falling edge in Update-DR, before the sequencer sees the start
    load_ir(IR_MBIST_CONTROL, ir_seen);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    clock_tap(1'b1, 1'b1, ir_seen[0]);
    busy_clk = -1;
    step(1'b1);
    #2000 trst_n = 1'b0;
    #3000 trst_n = 1'b1;
    repeat (20) @(posedge clk);
    $display("MEASURE trst_start_busy %b", busy);
    $display("MEASURE trst_start_closed_clk %0d", busy_clk < 0 ? 0 : open_clk - busy_clk);
    $display("MEASURE trst_start_to_open_clk %0d", busy_clk < 0 ? 0 : open_clk - reset_clk);
    step(1'b1);
    step(1'b0);

    // TAP reset by TMS alone: five TCK cycles with TMS high
    load_ir(IR_SCAN_CONFIG, ir_seen);
    tck_count = 0;
    repeat (5) step(1'b1);
    $display("MEASURE tms_reset_tck %0d active %b", tck_count, tap_active);
    $display("DONE");
    $finish;
  end

  // when the start toggles, the sequencer takes the SRAMs and it is done
  always @(mbist_start)
    start_clk = clk_count;
  always @(posedge busy)
    busy_clk = clk_count;
  always @(posedge mbist_done)
    done_clk = clk_count;

  // when the TAP reset level falls, and when the request port opens again
  always @(negedge tap_active)
    reset_clk = clk_count;
  always @(negedge busy)
    open_clk = clk_count;

endmodule
