// Clock controller cycle counts for the test description
`timescale 1ps / 1ps

module controller_timing_tb;

  localparam int CLK_PERIOD = 943;
  localparam int SCAN_PERIOD = 10000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode_request = 1'b0;
  logic two_pulse_request = 1'b0;
  logic core_clk;
  logic core_reset;
  logic test_mode;
  logic scan_allow;

  mfib_clock_controller dut (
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

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Count clk rising edges from a marked change of an input
  int edge_count = 0;
  int core_edges[$];
  int core_total = 0;
  bit counting = 1'b0;

  always @(posedge clk)
    if (counting)
      edge_count++;

  always @(posedge core_clk) begin
    core_total++;
    if (counting && clk)
      core_edges.push_back(edge_count);
  end

  task automatic mark();
    @(posedge clk);
    #(CLK_PERIOD / 3);
    edge_count = 0;
    core_edges.delete();
    counting = 1'b1;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // first clk edge, counted from the mark, at which a signal takes a value
`define EDGE_OF(name, signal, value, limit) \
  begin \
    search = 0; \
    for (search = 0; search < limit && signal !== value; search++) begin \
      @(posedge clk); \
      #1; \
    end \
    if (signal !== value) begin \
      $display("ERROR %s did not reach %b within %0d edges", name, value, limit); \
      $finish; \
    end \
    $display("MEASURE %s %0d", name, edge_count); \
  end

  task automatic report_core_edges(input string name);
    string text = "";
    foreach (core_edges[i])
      text = {text, $sformatf(" %0d", core_edges[i])};
    $display("MEASURE %s%s", name, text);
  endtask

  task automatic capture(input logic two);
    two_pulse_request = two;
    wait_edges(8);
    mark();
    scan_en = 1'b0;
    wait_edges(12);
    report_core_edges(two ? "capture_pulses_two" : "capture_pulses_one");
    counting = 1'b0;
    scan_en = 1'b1;
    wait_edges(4);
  endtask

  int shift_start;
  int search;

  initial begin
    // core reset: assertion and release
    wait_edges(4);
    mark();
    rst_n = 1'b1;
    `EDGE_OF("reset_release_edges", core_reset, 1'b0, 20)
    wait_edges(4);
    mark();
    rst_n = 1'b0;
    `EDGE_OF("reset_assert_edges", core_reset, 1'b1, 20)
    wait_edges(2);
    rst_n = 1'b1;
    wait_edges(8);

    // functional mode: every clk edge passes
    mark();
    wait_edges(10);
    report_core_edges("func_edges");

    // enter test mode with scan_en high and scan_clk parked
    scan_en = 1'b1;
    mark();
    test_mode_request = 1'b1;
    `EDGE_OF("test_mode_edges", test_mode, 1'b1, 20)
    `EDGE_OF("scan_enable_edges", scan_allow, 1'b1, 20)
    wait_edges(10);
    report_core_edges("entry_core_edges");
    counting = 1'b0;

    // shift: scan_clk alone reaches the core
    shift_start = core_total;
    repeat (4) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
    $display("MEASURE shift_core_edges_for_4_scan_cycles %0d", core_total - shift_start);

    // capture with one pulse and with two
    capture(1'b0);
    capture(1'b1);

    // leave test mode
    mark();
    test_mode_request = 1'b0;
    `EDGE_OF("exit_scan_enable_edges", scan_allow, 1'b0, 20)
    `EDGE_OF("exit_reset_edges", core_reset, 1'b1, 20)
    `EDGE_OF("exit_reset_end_edges", core_reset, 1'b0, 40)
    `EDGE_OF("exit_test_mode_edges", test_mode, 1'b0, 40)
    wait_edges(4);
    report_core_edges("exit_core_edges");
    $display("DONE");
    $finish;
  end

endmodule
