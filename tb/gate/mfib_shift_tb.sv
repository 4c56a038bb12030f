// Scan shift bench of the final netlists
`timescale 1ns / 1ps

module mfib_shift_tb;

`ifdef SHIFT_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 16;
`endif
  localparam int MAX_CYCLES = 1000000;
  localparam int PAUSE_CYCLES = 4;
  localparam real CLK_HALF_NS = 0.4715;
  localparam real TCK_HALF_NS = 10.0;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0100;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic scan_en = 1'b0;
  logic shift_clk = 1'b0;

`ifdef SHIFT_TOP
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b0;
  wire jtag_tdo;
  wire jtag_tdo_en;
  wire rsp_valid;
  wire [63:0] rsp_data;

  mfib dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (1'b0),
    .req_data    (96'b0),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_tdo_en (jtag_tdo_en),
    .jtag_trst_n (jtag_trst_n),
    .scan_clk    (shift_clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The core clock runs throughout, since the clock controller samples the test mode with it
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.7;
    forever begin
      #(TCK_HALF_NS) jtag_tck = 1'b1;
      #(TCK_HALF_NS) jtag_tck = 1'b0;
    end
  end

  task automatic tap_clock(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  // Enter test mode through SCAN_CONFIG, as the tester does
  task automatic enter_test_mode();
    repeat (3)
      @(posedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_clock(1'b0, 1'b0);
    repeat (40)
      @(posedge clk);
    rst_n = 1'b1;
    repeat (20)
      @(posedge clk);

    tap_clock(1'b1, 1'b0);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, IR_SCAN_CONFIG[i]);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);

    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b1);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);

    repeat (40)
      @(posedge clk);
    scan_en = 1'b1;
    repeat (20)
      @(posedge clk);
    $display("[shift] test mode entered through SCAN_CONFIG at %0.1f ns, scan_en high", $realtime);
  endtask
`else
  logic [161:0] walk_out;
  logic [8:0] mbist_fail;
  logic [71:0] mbist_fail_addr;

  mfib_slice dut (
    .clk             (shift_clk),
    .rst             (1'b0),
    .cfg_slice_id    (3'd0),
    .walk_in         ('0),
    .walk_out        (walk_out),
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_en        (1'b0),
    .mbist_clear     (1'b0),
    .mbist_we        (1'b0),
    .mbist_re        (1'b0),
    .mbist_addr      (8'd0),
    .mbist_inv       (1'b0),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr)
  );

  task automatic enter_test_mode();
    #20.0;
    scan_en = 1'b1;
    #20.0;
    $display("[shift] test_mode and scan_en high at the slice ports");
  endtask
`endif

  // each flop's QN, in chain order from the chain report
  `include "chain_probe.svh"

  int cycles = 0;
  int search = 0;
  int walks = 0;
  int length [CHAINS];
  bit inverted [CHAINS];
  bit [31:0] stream [CHAINS];
  bit [CHAINS-1:0] in_history [$];
  logic [CHAINS-1:0] out_history [$];

  // One 10 ns shift cycle: drive scan_in, fall, sample scan_out, rise
  task automatic shift_cycle(input bit [CHAINS-1:0] in_bits, output logic [CHAINS-1:0] out_bits);
    #2.0;
    scan_in = in_bits;
    #3.0;
    shift_clk = 1'b0;
    #4.0;
    out_bits = scan_out;
    #1.0;
    shift_clk = 1'b1;
    cycles++;
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT BENCH ERROR: watchdog after %0d shift cycles", cycles);
      $finish;
    end
  endtask

  // Hold the shift clock low for a few cycles between loads
  task automatic pause();
    #5.0;
    shift_clk = 1'b0;
    #(10.0 * PAUSE_CYCLES);
  endtask

  function automatic bit next_bit(input int chain);
    bit [31:0] x;
    x = stream[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    stream[chain] = x;
    return x[0];
  endfunction

  // Shift a random stream through every chain and find the delay and polarity that match it
  task automatic measure();
    logic [CHAINS-1:0] out_bits;
    bit [CHAINS-1:0] in_bits;
    int window;
    window = search + 256;
    for (int c = 0; c < CHAINS; c++)
      stream[c] = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0463);
    for (int t = 0; t < search + window; t++) begin
      for (int c = 0; c < CHAINS; c++)
        in_bits[c] = next_bit(c);
      shift_cycle(in_bits, out_bits);
      in_history.push_back(in_bits);
      out_history.push_back(out_bits);
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      for (int d = 0; d <= search && length[c] < 0; d++)
        for (int p = 0; p < 2 && length[c] < 0; p++) begin
          bit match;
          match = 1'b1;
          for (int t = search; t < search + window && match; t++)
            match = out_history[t][c] === (in_history[t - d][c] ^ p[0]);
          if (match) begin
            length[c] = d;
            inverted[c] = p[0];
          end
        end
      if (length[c] < 0)
        $display("CHAIN %0d LENGTH NONE", c);
      else
        $display("CHAIN %0d LENGTH %0d INVERTED %0d", c, length[c], inverted[c]);
    end
  endtask

  // Bit j of a load leaves the chain j cycles into the next shift
  function automatic bit pattern_bit(input int load, input int chain, input int j);
    int position;
    if (load == 0)
      return j % 4 >= 2;
    if (load == 1)
      return j % 4 < 2;
    if (walks >= length[chain])
      position = load - 2;
    else
      position = (load - 2) * (length[chain] - 1) / (walks - 1);
    return j == position;
  endfunction

  function automatic string load_name(input int load);
    if (load == 0)
      return "0011";
    if (load == 1)
      return "1100";
    return $sformatf("walking-one-%0d", load - 2);
  endfunction

  // Load patterns back to back. Each shift unloads the load before it, and
  // every flop is probed in the pause after each load.
  task automatic flush();
    int longest;
    int loads;
    int flush_errors [CHAINS];
    int probe_errors [CHAINS];
    int probed [CHAINS];
    logic [CHAINS-1:0] out_bits;
    bit [CHAINS-1:0] in_bits;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest)
        longest = length[c];
      flush_errors[c] = 0;
      probe_errors[c] = 0;
      probed[c] = 0;
    end
    loads = 2 + walks;
    for (int load = 0; load <= loads; load++) begin
      for (int t = 0; t < longest; t++) begin
        for (int c = 0; c < CHAINS; c++) begin
          int j;
          j = t - (longest - length[c]);
          in_bits[c] = (length[c] > 0 && j >= 0 && load < loads) ? pattern_bit(load, c, j) : 1'b0;
        end
        shift_cycle(in_bits, out_bits);
        for (int c = 0; c < CHAINS; c++)
          if (load > 0 && t < length[c] && out_bits[c] !== (pattern_bit(load - 1, c, t) ^ inverted[c])) begin
            if (flush_errors[c] == 0)
              $display("CHAIN %0d FLUSH_ERROR load %s bit %0d saw %b expected %b", c, load_name(load - 1), t,
                       out_bits[c], pattern_bit(load - 1, c, t) ^ inverted[c]);
            flush_errors[c]++;
          end
      end
      pause();
      if (load < loads)
        for (int c = 0; c < CHAINS; c++)
          if (length[c] == PROBE_COUNT[c])
            for (int k = 1; k <= PROBE_COUNT[c]; k++) begin
              logic expected;
              expected = pattern_bit(load, c, length[c] - k) ^ (k % 2 == 1);
              probed[c]++;
              if (probe_qn[c * PROBE_MAX + k - 1] !== expected) begin
                if (probe_errors[c] == 0)
                  $display("CHAIN %0d PROBE_ERROR load %s flop %0d saw %b expected %b", c, load_name(load), k,
                           probe_qn[c * PROBE_MAX + k - 1], expected);
                probe_errors[c]++;
              end
            end
      if (load % 32 == 0 || load == loads)
        $display("[shift] load %0d of %0d (%s) at %0.1f us", load, loads, load < loads ? load_name(load) : "unload", $realtime / 1000.0);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > 0)
        $display("CHAIN %0d FLUSH LOADS %0d ERRORS %0d", c, loads, flush_errors[c]);
      $display("CHAIN %0d PROBE CHECKED %0d ERRORS %0d", c, probed[c], probe_errors[c]);
    end
  endtask

  initial begin
    if (!$value$plusargs("search=%d", search) || search <= 0) begin
      $display("SHIFT BENCH ERROR: no +search= given");
      $finish;
    end
    if (!$value$plusargs("walks=%d", walks) || walks < 2) begin
      $display("SHIFT BENCH ERROR: +walks= must be 2 or more");
      $finish;
    end
    enter_test_mode();
    $display("[shift] %0d chains, measuring with a random stream, delays up to %0d", CHAINS, search);
    measure();
    $display("[shift] flush of 0011, 1100 and %0d walking-one loads", walks);
    flush();
    $display("SHIFT BENCH DONE CYCLES %0d", cycles);
    $finish;
  end

endmodule
