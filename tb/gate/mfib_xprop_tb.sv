// mfib four-state start-up bench
`timescale 1ns / 1ps

module mfib_xprop_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real TCK_HALF_NS = 10.0;
  localparam int LATENCY = 106;
  localparam int RESET_CYCLES = 40;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F1B0001;
  localparam logic [55:0] WORD_DATA = 56'h5A_C3E1_0F96_2D4B;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [95:0] req_data = '0;
  wire rsp_valid;
  wire [63:0] rsp_data;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  wire jtag_tdo_en;
  logic jtag_trst_n = 1'b1;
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

  reg [8*8:1] scenario;
  int errors = 0;
  int cycle = 0;
  int samples = 0;
  int responses = 0;
  int first_known_edge = -1;
  int release_edge = 0;
  bit tap_checked = 1'b0;
  bit core_checked = 1'b0;

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("XPROP FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= 10) begin
      $display("XPROP FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever begin
      #(TCK_HALF_NS) jtag_tck = 1'b1;
      #(TCK_HALF_NS) jtag_tck = 1'b0;
    end
  end

  // count rising edges of clk
  always @(posedge clk)
    cycle++;

  // Sample the core's outputs a quarter period after the falling edge of clk.
  // The registers change on the rising edge and the bench drives rst_n and the
  // request on the falling edge, so a sample taken on either edge would depend
  // on the order of events within that time step.
  always @(negedge clk) begin
    #(CLK_PERIOD_NS / 4.0);
    if (first_known_edge < 0 && !unknown({63'b0, rsp_valid}))
      first_known_edge = cycle;
    if (core_checked) begin
      samples++;
      if (unknown({63'b0, rsp_valid}))
        fail($sformatf("rsp_valid is %b", rsp_valid));
      else if (rsp_valid && unknown(rsp_data))
        fail($sformatf("rsp_data is %h while rsp_valid is high", rsp_data));
    end
  end

  // Judge the outputs once their time step has settled. In the routed top
  // jtag_tdo_en reaches its port through fewer cells than jtag_tdo, so within
  // the step that enables it the port shows jtag_tdo's old value for no time.
  always @(rsp_valid) begin
    #0.001;
    if (core_checked && unknown({63'b0, rsp_valid}))
      fail($sformatf("rsp_valid went to %b", rsp_valid));
  end

  always @(jtag_tdo_en or jtag_tdo or posedge jtag_tck) begin
    #0.001;
    if (tap_checked) begin
      if (unknown({63'b0, jtag_tdo_en}))
        fail($sformatf("jtag_tdo_en is %b", jtag_tdo_en));
      else if (jtag_tdo_en && unknown({63'b0, jtag_tdo}))
        fail($sformatf("jtag_tdo is %b while jtag_tdo_en is high", jtag_tdo));
    end
  end

  // Count responses, and compare the two that the bench expects
  always @(negedge clk) begin
    #(CLK_PERIOD_NS / 4.0);
    if (core_checked && rsp_valid === 1'b1) begin
      responses++;
      if (responses == 1 && rsp_data !== {8'h82, WORD_DATA})
        fail($sformatf("write response %h, expected %h", rsp_data, {8'h82, WORD_DATA}));
      if (responses == 2 && rsp_data !== {8'h86, WORD_DATA})
        fail($sformatf("read response %h, expected %h", rsp_data, {8'h86, WORD_DATA}));
    end
  end

  // TAP driver: TMS and TDI change on the falling edge of TCK. TDO is sampled
  // halfway to the rising edge at which the tester takes it, since the TAP's
  // registers change within the time step of that edge.
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS / 2.0);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic read_idcode(output logic [31:0] value);
    logic unused;
    logic tdo;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // drive one configuration packet for one cycle
  task automatic send_config(input logic [2:0] kind);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = '0;
    req_data[95:93] = kind;
    req_data[92:89] = 4'd7;
    req_data[88] = 1'b1;
    req_data[87:79] = 9'd37;
    req_data[55:0] = (kind == 3'd1) ? WORD_DATA : '0;
    @(negedge clk);
    req_valid = 1'b0;
    req_data = '0;
  endtask

  initial begin
    logic unused;
    logic [31:0] idcode;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "trst";
    $display("[xprop] scenario %0s, every register unknown at power-up", scenario);

    // Reset the TAP, by jtag_trst_n or by TMS alone
    if (scenario == "trst") begin
      jtag_trst_n = 1'b0;
      repeat (3)
        @(posedge jtag_tck);
      #2.0;
      jtag_trst_n = 1'b1;
    end else if (scenario == "tms") begin
      repeat (5)
        tap_clock(1'b1, 1'b0, unused);
    end else begin
      fail($sformatf("unknown scenario %0s", scenario));
      $finish;
    end
    tap_clock(1'b0, 1'b0, unused);
    tap_checked = 1'b1;
    $display("[xprop] TAP reset done at %0.1f ns, jtag_tdo_en %b", $realtime, jtag_tdo_en);

    // Release the core reset after the clock controller has settled
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    release_edge = cycle;
    core_checked = 1'b1;
    $display("[xprop] rst_n released at cycle %0d, rsp_valid known from cycle %0d", release_edge, first_known_edge);

    // Read the IDCODE through the TAP
    read_idcode(idcode);
    if (idcode !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", idcode, IDCODE_VALUE));
    else
      $display("[xprop] IDCODE %h", idcode);

    // Write one result word of level 7 and read it back
    wait_cycles(8);
    send_config(3'd1);
    send_config(3'd3);
    wait_cycles(LATENCY + 8);
    if (responses != 2)
      fail($sformatf("%0d responses to two configuration packets", responses));
    else
      $display("[xprop] write and read answered with known data");

    // Pulse the core reset in the middle of the run
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(40);
    $display("[xprop] core reset pulsed in mid-run");

    $display("[xprop] %0d clk edges checked, %0d responses", samples, responses);
    if (errors == 0)
      $display("XPROP PASS: scenario %0s, rsp_valid known from cycle %0d, rst_n released at cycle %0d",
               scenario, first_known_edge, release_edge);
    else
      $display("XPROP FAIL: scenario %0s, %0d errors", scenario, errors);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    fail("watchdog at 20 us");
    $finish;
  end

endmodule
