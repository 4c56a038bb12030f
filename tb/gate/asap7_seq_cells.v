// ASAP7 sequential cells for zero-delay simulation
//
// The kit's models build these cells from UDPs, whose outputs change in the
// same time step as the clock. Behind a clock tree, or beside the behavioural
// SRAM, that lets a flop take the value that its neighbour has just loaded.
// These models follow each cell's Liberty function and load at the end of the
// time step instead. A clock or enable that is unknown loads X wherever the
// stored and the offered values differ, as the kit's UDPs do.
`timescale 1ns / 1ps

// Paths that an SDF file can annotate, in the timed benches alone
`ifdef MFIB_SDF
`define MFIB_PATHS(paths) specify paths endspecify
`else
`define MFIB_PATHS(paths)
`endif

// Rising or falling edge of clock, with next loaded into state
`define MFIB_EDGE(state, next, clock, active) \
  reg clock_seen; \
  always @(clock) begin \
    if (clock_seen === ~(active) && clock === (active)) \
      state <= next; \
    else if (clock_seen !== clock && clock_seen !== (active) && clock !== ~(active)) \
      state <= (state === next) ? state : 1'bx; \
    clock_seen = clock; \
  end

// Latch that is open while enable equals active
`define MFIB_LATCH(state, data, enable, active) \
  always @(enable or data) begin \
    if (enable === (active)) \
      state <= data; \
    else if (enable !== ~(active)) \
      state <= (state === data) ? state : 1'bx; \
  end

`define MFIB_SCAN_FLOP(name, active) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  wire next = ~(SE ? SI : D); \
  `MFIB_EDGE(QN, next, CLK, active) \
  `MFIB_PATHS((CLK => QN) = 0;) \
endmodule

`define MFIB_FLOP_QN(name, active) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  wire next = ~D; \
  `MFIB_EDGE(QN, next, CLK, active) \
  `MFIB_PATHS((CLK => QN) = 0;) \
endmodule

`define MFIB_FLOP_Q(name, active) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  `MFIB_EDGE(Q, D, CLK, active) \
  `MFIB_PATHS((CLK => Q) = 0;) \
endmodule

`define MFIB_LATCH_CELL(name, active) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  `MFIB_LATCH(Q, D, CLK, active) \
  `MFIB_PATHS((CLK => Q) = 0; (D => Q) = 0;) \
endmodule

// Clock gate: the enable is latched while CLK is low
`define MFIB_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  wire request = ENA | SE; \
  `MFIB_LATCH(enabled, request, CLK, 1'b0) \
  assign GCLK = CLK & enabled; \
  `MFIB_PATHS((CLK => GCLK) = 0;) \
endmodule

`MFIB_SCAN_FLOP(SDFHx1_ASAP7_75t_R, 1'b1)
`MFIB_SCAN_FLOP(SDFHx2_ASAP7_75t_R, 1'b1)
`MFIB_SCAN_FLOP(SDFHx3_ASAP7_75t_R, 1'b1)
`MFIB_SCAN_FLOP(SDFHx4_ASAP7_75t_R, 1'b1)
`MFIB_SCAN_FLOP(SDFLx1_ASAP7_75t_R, 1'b0)
`MFIB_SCAN_FLOP(SDFLx2_ASAP7_75t_R, 1'b0)
`MFIB_SCAN_FLOP(SDFLx3_ASAP7_75t_R, 1'b0)
`MFIB_SCAN_FLOP(SDFLx4_ASAP7_75t_R, 1'b0)
`MFIB_FLOP_QN(DFFHQNx1_ASAP7_75t_R, 1'b1)
`MFIB_FLOP_QN(DFFHQNx2_ASAP7_75t_R, 1'b1)
`MFIB_FLOP_QN(DFFHQNx3_ASAP7_75t_R, 1'b1)
`MFIB_FLOP_QN(DFFLQNx1_ASAP7_75t_R, 1'b0)
`MFIB_FLOP_QN(DFFLQNx2_ASAP7_75t_R, 1'b0)
`MFIB_FLOP_QN(DFFLQNx3_ASAP7_75t_R, 1'b0)
`MFIB_FLOP_Q(DFFHQx4_ASAP7_75t_R, 1'b1)
`MFIB_FLOP_Q(DFFLQx4_ASAP7_75t_R, 1'b0)
`MFIB_LATCH_CELL(DHLx1_ASAP7_75t_R, 1'b1)
`MFIB_LATCH_CELL(DHLx2_ASAP7_75t_R, 1'b1)
`MFIB_LATCH_CELL(DHLx3_ASAP7_75t_R, 1'b1)
`MFIB_LATCH_CELL(DLLx1_ASAP7_75t_R, 1'b0)
`MFIB_LATCH_CELL(DLLx2_ASAP7_75t_R, 1'b0)
`MFIB_LATCH_CELL(DLLx3_ASAP7_75t_R, 1'b0)
`MFIB_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`MFIB_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Flop with asynchronous preset (RESETN, QN high) and clear (SETN, QN low).
// Clear wins when both are asserted.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  wire next = ~D;
  reg clock_seen;

  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0)
      QN <= 1'b0;
    else if (SETN === 1'b1 && RESETN === 1'b0)
      QN <= 1'b1;
    else if (SETN === 1'b1 && RESETN !== 1'b1)
      QN <= (QN === 1'b1) ? 1'b1 : 1'bx;
    else if (SETN !== 1'b1 && RESETN === 1'b1)
      QN <= (QN === 1'b0) ? 1'b0 : 1'bx;
    else if (SETN !== 1'b1)
      QN <= 1'bx;
    else if (clock_seen === 1'b0 && CLK === 1'b1)
      QN <= next;
    else if (clock_seen !== CLK && clock_seen !== 1'b1 && CLK !== 1'b0)
      QN <= (QN === next) ? QN : 1'bx;
    clock_seen = CLK;
  end

  `MFIB_PATHS((CLK => QN) = 0; (RESETN => QN) = 0; (SETN => QN) = 0;)
endmodule

`undef MFIB_PATHS
`undef MFIB_EDGE
`undef MFIB_LATCH
`undef MFIB_SCAN_FLOP
`undef MFIB_FLOP_QN
`undef MFIB_FLOP_Q
`undef MFIB_LATCH_CELL
`undef MFIB_CLOCK_GATE
