// ASAP7 flop with asynchronous set and clear, for proofs
//
// The model in tb/gate is written for four-state simulation and cannot be
// read as logic. This one follows it: SETN low drives QN low, RESETN low
// drives QN high, and SETN wins when both are low.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
  end
endmodule
