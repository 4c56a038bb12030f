// At-speed capture bench, for the final netlist and for the RTL
`timescale 1ns / 1ps

module mfib_capture_tb;

  localparam real CLK_LOW_NS = 0.472;
  localparam real CLK_HIGH_NS = 0.471;
  localparam real TCK_HALF_NS = 10.0;
  localparam int MAX_PATTERNS = 16;
  localparam int MAX_CASE = 16384;
  localparam int PAUSE_CYCLES = 4;
  localparam int CAPTURE_WINDOW = 30;
  localparam int MBIST_POLL_LIMIT = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [95:0] req_data = '0;
  wire rsp_valid;
  wire [63:0] rsp_data;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b0;
  wire jtag_tdo;
  wire jtag_tdo_en;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  mfib dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_tdo_en (jtag_tdo_en),
    .jtag_trst_n (jtag_trst_n),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 943 ps in whole picoseconds, since the capture pulses are timed to the picosecond
  always begin
    #(CLK_LOW_NS) clk = 1'b1;
    #(CLK_HIGH_NS) clk = 1'b0;
  end

  initial begin
    #3.7;
    forever begin
      #(TCK_HALF_NS) jtag_tck = 1'b1;
      #(TCK_HALF_NS) jtag_tck = 1'b0;
    end
  end

  `include "tap_codes.svh"
  `include "mfib_tap_tasks.svh"

  // chain lengths, and the state of every chain position: probes of the
  // netlist's flops, or the RTL registers behind them
  `include "capture_map.svh"

  typedef logic [CHAINS*CHAIN_MAX-1:0] state_t;

  int cycle = 0;
  int errors = 0;
  int patterns = 0;
  int pulses [MAX_PATTERNS];
  logic [CHAIN_MAX-1:0] load_rows [MAX_PATTERNS*CHAINS];
  logic [96:0] case_rows [0:MAX_CASE];

  always @(posedge clk) cycle++;

  function automatic void fail(input string text);
    errors++;
    $display("CAPTURE BENCH ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic load_bit(input int pattern, input int chain, input int k);
    return load_rows[pattern * CHAINS + chain][k - 1];
  endfunction

  // Print every chain of a state, flop 1 (nearest scan_in) first
  task automatic print_state(input string kind, input int index, input state_t state);
    for (int c = 0; c < CHAINS; c++) begin
      string text;
      text = "";
      for (int k = 1; k <= chain_length(c); k++)
        text = {text, state[c * CHAIN_MAX + k - 1] === 1'b1 ? "1" : state[c * CHAIN_MAX + k - 1] === 1'b0 ? "0" : "x"};
      $display("%s %0d %0d %s", kind, index, c, text);
    end
  endtask

  // Count core-clock pulses at a top flop and at a slice flop, and time them at the top flop
  bit counting = 1'b0;
  int top_pulses = 0;
  int slice_pulses = 0;

  realtime first_pulse_ns = 0.0;
  realtime last_pulse_ns = 0.0;

  always @(posedge pulse_top) begin
    if (counting) begin
      top_pulses++;
      if (top_pulses == 1)
        first_pulse_ns = $realtime;
      last_pulse_ns = $realtime;
    end
  end
  always @(posedge pulse_slice) if (counting) slice_pulses++;

`ifdef CAPTURE_SDF
  // Report the simulated time every 5 us
  initial
    forever begin
      #5000.0;
      $display("[capture] %0d us simulated, core cycle %0d", $rtoi($realtime / 1000.0 + 0.5), cycle);
    end

  // Time the tree from the clk port to the two probe flops once, before test
  // mode, which shows that the routed delays reached the clock
  realtime clock_edge_ns = 0.0;
  realtime top_latency_ns = -1.0;
  realtime slice_latency_ns = -1.0;

  always @(posedge clk) clock_edge_ns = $realtime;
  always @(posedge pulse_top) if (cycle >= 100 && top_latency_ns < 0.0) top_latency_ns = $realtime - clock_edge_ns;
  always @(posedge pulse_slice) if (cycle >= 100 && slice_latency_ns < 0.0) slice_latency_ns = $realtime - clock_edge_ns;
`endif

  // Power-up, then MBIST, so that every SRAM output holds a known word
  task automatic start_up();
    logic [DR_MAX-1:0] value;
    logic [TAP_IR_LENGTH-1:0] captured;
    int polls;
    repeat (3)
      @(posedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_clock(1'b0, 1'b0);
    repeat (40)
      @(posedge clk);
    rst_n = 1'b1;
    repeat (20)
      @(posedge clk);

    tap_scan_ir(IR_IDCODE, captured);
    tap_scan_dr('0, IDCODE_LENGTH, value);
    if (captured !== TAP_IR_CAPTURE || value[31:0] !== TAP_IDCODE)
      fail($sformatf("IR captured %b and IDCODE read %h", captured, value[31:0]));

    tap_scan_ir(IR_MBIST_CONTROL, captured);
    tap_scan_dr(DR_MAX'(1) << CONTROL_START_BIT, MBIST_CONTROL_LENGTH, value);
    tap_scan_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_scan_dr('0, STATUS_ABORTED_BIT + 1, value);
      polls++;
    end while (value[STATUS_DONE_BIT] !== 1'b1 && polls < MBIST_POLL_LIMIT);
    if (value[STATUS_DONE_BIT] !== 1'b1 || value[STATUS_PASS_BIT] !== 1'b1)
      fail($sformatf("MBIST done %b pass %b after %0d status reads", value[STATUS_DONE_BIT], value[STATUS_PASS_BIT], polls));
    $display("[capture] MBIST done and passed at cycle %0d", cycle);
  endtask

  // Power-up without MBIST or traffic, for the timed runs: every SRAM output
  // is preset instead, and stays so, because no SRAM is enabled afterwards
  task automatic start_up_short();
    preset_srams();
    repeat (3)
      @(posedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_clock(1'b0, 1'b0);
    repeat (40)
      @(posedge clk);
    rst_n = 1'b1;
    repeat (20)
      @(posedge clk);
    $display("[capture] short start-up done at cycle %0d", cycle);
  endtask

  // Write the table and run lookups from a case file, taking snapshots on the way
  task automatic play_case(input string name, input int snap_a, input int snap_b);
    int count;
    state_t state;
    $readmemh(name, case_rows);
    count = int'(case_rows[0][31:0]);
    if (count < 1 || count >= MAX_CASE) begin
      fail($sformatf("%s holds a count of %0d", name, count));
      return;
    end
    for (int i = 1; i <= count + 1; i++) begin
      @(negedge clk);
      if (i - 1 == snap_a || i - 1 == snap_b) begin
        read_state(state);
        print_state("SNAPSHOT", i - 1 == snap_a ? 0 : 1, state);
      end
      req_valid = i <= count ? case_rows[i][96] : 1'b0;
      req_data = i <= count ? case_rows[i][95:0] : '0;
    end
    req_valid = 1'b0;
    repeat (150)
      @(negedge clk);
    $display("[capture] %s played, %0d cycles, at cycle %0d", name, count, cycle);
  endtask

  task automatic scan_config(input int pulse_count);
    logic [DR_MAX-1:0] value;
    logic [DR_MAX-1:0] data;
    data = '0;
    data[SCAN_TEST_MODE_BIT] = 1'b1;
    data[SCAN_TWO_PULSE_BIT] = pulse_count == 2;
    tap_scan_dr(data, SCAN_CONFIG_LENGTH, value);
    repeat (40)
      @(posedge clk);
  endtask

  // Enter test mode through SCAN_CONFIG with scan_clk parked, then raise scan_en
  task automatic enter_test_mode(input int pulse_count);
    logic [TAP_IR_LENGTH-1:0] captured;
    tap_scan_ir(IR_SCAN_CONFIG, captured);
    scan_config(pulse_count);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (20)
      @(posedge clk);
    $display("[capture] test mode entered at cycle %0d", cycle);
  endtask

  // Load a pattern, unloading the one before. The netlist shifts it in
  // through scan_in; the RTL waits as long and then writes its registers.
  task automatic load(input int pattern, input bit unload);
    string text [CHAINS];
    state_t state;
`ifdef CAPTURE_RTL
    #(10.0 * CHAIN_MAX);
    if (pattern < patterns) begin
      for (int c = 0; c < CHAINS; c++)
        for (int k = 1; k <= chain_length(c); k++)
          state[c * CHAIN_MAX + k - 1] = load_bit(pattern, c, k);
      write_state(state);
    end
`else
    // Bit t of the shift ends in flop k = CHAIN_MAX - t, or falls out of a
    // shorter chain. Each flop passes the complement on from QN, so flop k
    // holds the bit entered when k is odd and its complement when k is even.
    // scan_in changes 2 ns after the rising edge, since a change in the same
    // time step would race the clock tree of the zero-delay netlist.
    for (int c = 0; c < CHAINS; c++)
      text[c] = "";
    for (int t = 0; t < CHAIN_MAX; t++) begin
      #2.0;
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = CHAIN_MAX - t;
        scan_in[c] = (pattern < patterns && k >= 1 && k <= chain_length(c)) ? load_bit(pattern, c, k) ^ (k % 2 == 0) : 1'b0;
      end
      #3.0 scan_clk = 1'b0;
      #4.0;
      for (int c = 0; c < CHAINS; c++)
        text[c] = {text[c], scan_out[c] === 1'b1 ? "1" : scan_out[c] === 1'b0 ? "0" : "x"};
      #1.0 scan_clk = 1'b1;
    end
    #5.0 scan_clk = 1'b0;
    if (unload)
      for (int c = 0; c < CHAINS; c++)
        $display("UNLOAD %0d %0d %s", pattern - 1, c, text[c]);
`endif
    #(10.0 * PAUSE_CYCLES);
    if (pattern < patterns) begin
      read_state(state);
      print_state("LOADED", pattern, state);
    end
  endtask

  // scan_en falls with scan_clk parked, and the controller gives its pulses
  task automatic capture(input int pattern);
    state_t state;
    @(negedge clk);
    top_pulses = 0;
    slice_pulses = 0;
    counting = 1'b1;
    scan_en = 1'b0;
    repeat (CAPTURE_WINDOW)
      @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (20)
      @(posedge clk);
    counting = 1'b0;
    $display("PULSES %0d %0d %0d %0d %0d", pattern, pulses[pattern], top_pulses, slice_pulses,
             $rtoi((last_pulse_ns - first_pulse_ns) * 1000.0 + 0.5));
    read_state(state);
    print_state("CAPTURED", pattern, state);
`ifdef CAPTURE_SDF
    $display("[capture] pattern %0d captured at %0.1f us", pattern, $realtime / 1000.0);
`endif
  endtask

  initial begin
    string case_file;
    string pattern_file;
    string pulse_file;
    int snap_a;
    int snap_b;
    bit snapshot_only;
`ifdef CAPTURE_SDF
    string sdf_file;

    // Annotate the routed delays of one corner before time moves. Icarus's
    // own $sdf_annotate finds each instance by a linear search of its scope
    // and read a fifth of this netlist's file in 12 minutes, so the
    // project's VPI task applies the same entries through the same calls.
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("CAPTURE BENCH ERROR: +sdf= is required");
      $finish;
    end
    $apply_sdf(sdf_file, dut);
    $display("[capture] %s annotated", sdf_file);
`endif

    if (!$value$plusargs("case=%s", case_file) || !$value$plusargs("snap_a=%d", snap_a)
        || !$value$plusargs("snap_b=%d", snap_b)) begin
      $display("CAPTURE BENCH ERROR: +case=, +snap_a= and +snap_b= are required");
      $finish;
    end
    snapshot_only = !$value$plusargs("patterns=%s", pattern_file);
    if (!snapshot_only) begin
      if (!$value$plusargs("pulses=%s", pulse_file) || !$value$plusargs("count=%d", patterns)
          || patterns < 1 || patterns > MAX_PATTERNS) begin
        $display("CAPTURE BENCH ERROR: +patterns= needs +pulses= and +count= of 1 to %0d", MAX_PATTERNS);
        $finish;
      end
      $readmemb(pattern_file, load_rows);
      $readmemh(pulse_file, pulses);
    end

    if ($test$plusargs("short_start")) begin
      start_up_short();
    end else begin
      start_up();
      play_case(case_file, snap_a, snap_b);
    end
`ifdef CAPTURE_SDF
    $display("LATENCY %0d %0d", $rtoi(top_latency_ns * 1000.0 + 0.5), $rtoi(slice_latency_ns * 1000.0 + 0.5));
`endif
    begin
      state_t state;
      read_state(state);
      print_state("ENTRY", 0, state);
    end
    if (!snapshot_only) begin
      enter_test_mode(pulses[0]);
      for (int p = 0; p <= patterns; p++) begin
        if (p > 0 && p < patterns && pulses[p] != pulses[p - 1])
          scan_config(pulses[p]);
        load(p, p > 0);
        if (p < patterns)
          capture(p);
      end
    end
    $display("CAPTURE BENCH DONE ERRORS %0d CYCLES %0d", errors, cycle);
    $finish;
  end

endmodule
