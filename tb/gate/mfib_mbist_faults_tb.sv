// MBIST failure reporting on the final netlist
`timescale 1ns / 1ps

module mfib_mbist_faults_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real TCK_HALF_NS = 10.0;
  localparam int POLL_LIMIT = 400;
  localparam int MAX_PLANTED = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire rsp_valid;
  wire [63:0] rsp_data;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b0;
  wire jtag_tdo;
  wire jtag_tdo_en;
  wire [31:0] scan_out;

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
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'b0),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.7;
    forever begin
      #(TCK_HALF_NS) jtag_tck = 1'b1;
      #(TCK_HALF_NS) jtag_tck = 1'b0;
    end
  end

  `include "tap_codes.svh"
  `include "mfib_tap_tasks.svh"

  int cycle = 0;

  always @(posedge clk) cycle++;

  // Plant the faults given as +fault0= to +faultN=, each
  // "kind slice-path macro-path address bit value other-address other-bit"
  task automatic plant_faults();
    int count;
    if (!$value$plusargs("faults=%d", count) || count < 0 || count > MAX_PLANTED) begin
      $display("MBIST BENCH ERROR: +faults= must give 0 to %0d faults", MAX_PLANTED);
      $finish;
    end
    for (int f = 0; f < count; f++) begin
      string text;
      string slice;
      string macro;
      int kind;
      int address;
      int bit_index;
      int value;
      int other_address;
      int other_bit;
      if (!$value$plusargs($sformatf("fault%0d=%%s", f), text)
          || $sscanf(text, "%d %s %s %d %d %d %d %d", kind, slice, macro, address, bit_index, value, other_address,
                     other_bit) != 8
          || !mfib_fault_pkg::plant(kind, slice, macro, address, bit_index, value[0], other_address, other_bit)) begin
        $display("MBIST BENCH ERROR: fault %0d is not given as eight fields: %s", f, text);
        $finish;
      end
      $display("[mbist] planted fault %0d: kind %0d in %s %s, word %0d bit %0d value %0d, other word %0d bit %0d",
               f, kind, slice, macro, address, bit_index, value, other_address, other_bit);
    end
  endtask

  initial begin
    logic [DR_MAX-1:0] value;
    logic [TAP_IR_LENGTH-1:0] captured;
    int start;
    int polls;
    string text;

    plant_faults();

    // reset both domains
    repeat (3)
      @(posedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_clock(1'b0, 1'b0);
    repeat (40)
      @(posedge clk);
    rst_n = 1'b1;
    repeat (20)
      @(posedge clk);

    // identify the TAP
    tap_scan_ir(IR_IDCODE, captured);
    tap_scan_dr('0, IDCODE_LENGTH, value);
    $display("[mbist] instruction register captured %b, IDCODE %h", captured, value[31:0]);
    if (captured !== TAP_IR_CAPTURE || value[31:0] !== TAP_IDCODE)
      $display("MBIST BENCH ERROR: the TAP does not match the description");

    // start, then poll done
    tap_scan_ir(IR_MBIST_CONTROL, captured);
    tap_scan_dr(DR_MAX'(1) << CONTROL_START_BIT, MBIST_CONTROL_LENGTH, value);
    start = cycle;
    tap_scan_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    do begin
      tap_scan_dr('0, STATUS_ABORTED_BIT + 1, value);
      polls++;
    end while (value[STATUS_DONE_BIT] !== 1'b1 && polls < POLL_LIMIT);
    $display("[mbist] done %b after %0d status reads, %0d core-clock cycles after the start", value[STATUS_DONE_BIT],
             polls, cycle - start);
    $display("MBIST CYCLES %0d", cycle - start);

    // the whole status, first bit shifted out first
    tap_scan_dr('0, MBIST_STATUS_LENGTH, value);
    text = "";
    for (int i = 0; i < MBIST_STATUS_LENGTH; i++)
      text = {text, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : "x"};
    $display("MBIST STATUS %s", text);
    $finish;
  end

endmodule
