// TAP access for the gate-level benches
//
// The including bench declares jtag_tck, jtag_tms, jtag_tdi and jtag_tdo, and
// includes tap_codes.svh, which scripts/sim/tap_codes.py writes from the test
// description.

localparam int DR_MAX = 512;

// Icarus mishandles task outputs bound to variable bit-selects, so TDO comes
// back through this variable.
logic tap_tdo;

// One TCK cycle: TMS and TDI change at the falling edge, TDO is read at the rising edge
task automatic tap_clock(input logic tms, input logic tdi);
  @(negedge jtag_tck);
  jtag_tms = tms;
  jtag_tdi = tdi;
  @(posedge jtag_tck);
  tap_tdo = jtag_tdo;
endtask

// Instruction scan from Run-Test/Idle back to Run-Test/Idle
task automatic tap_scan_ir(input logic [TAP_IR_LENGTH-1:0] code, output logic [TAP_IR_LENGTH-1:0] captured);
  logic [TAP_IR_LENGTH-1:0] seen;
  tap_clock(1'b1, 1'b0);
  tap_clock(1'b1, 1'b0);
  tap_clock(1'b0, 1'b0);
  tap_clock(1'b0, 1'b0);
  for (int i = 0; i < TAP_IR_LENGTH; i++) begin
    tap_clock(i == TAP_IR_LENGTH - 1, code[i]);
    seen[i] = tap_tdo;
  end
  tap_clock(1'b1, 1'b0);
  tap_clock(1'b0, 1'b0);
  captured = seen;
endtask

// Data scan from Run-Test/Idle back to Run-Test/Idle, least significant bit first
task automatic tap_scan_dr(input logic [DR_MAX-1:0] data_in, input int length, output logic [DR_MAX-1:0] data_out);
  logic [DR_MAX-1:0] seen;
  seen = '0;
  tap_clock(1'b1, 1'b0);
  tap_clock(1'b0, 1'b0);
  tap_clock(1'b0, 1'b0);
  for (int i = 0; i < length; i++) begin
    tap_clock(i == length - 1, data_in[i]);
    seen[i] = tap_tdo;
  end
  tap_clock(1'b1, 1'b0);
  tap_clock(1'b0, 1'b0);
  data_out = seen;
endtask
