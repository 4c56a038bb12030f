// RPF check and result register, two copies
module result_pair
  import mfib_pkg::*;
#(
  parameter bit EVERY_CYCLE = 1'b0
)
(
  input logic              clk,
  input logic              rst,
  input logic              test_mode,
  input logic [WALK_W-1:0] walk_a,
  input logic [WALK_W-1:0] walk_b
);

  logic        rsp_valid_a;
  logic        rsp_valid_b;
  logic [63:0] rsp_data_a;
  logic [63:0] rsp_data_b;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic        valid;
    logic [1:0]  kind;
    logic        error;
    logic [2:0]  hit_class;
    logic [19:0] index;
    logic [11:0] tag;
    logic [55:0] data;
    logic        rpf_pass;
    logic        rsp_valid;
    logic [63:0] rsp_data;

    mfib_rpf_check u_rpf_check (
      .clk       (clk),
      .rst       (rst),
      .walk      (c == 0 ? walk_a : walk_b),
      .valid     (valid),
      .kind      (kind),
      .error     (error),
      .hit_class (hit_class),
      .index     (index),
      .tag       (tag),
      .data      (data),
      .rpf_pass  (rpf_pass)
    );

    mfib_result u_result (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .valid     (valid),
      .kind      (kind),
      .error     (error),
      .hit_class (hit_class),
      .index     (index),
      .tag       (tag),
      .data      (data),
      .rpf_pass  (rpf_pass),
      .rsp_valid (rsp_valid),
      .rsp_data  (rsp_data)
    );
  end

  assign rsp_valid_a = g_copy[0].rsp_valid;
  assign rsp_valid_b = g_copy[1].rsp_valid;
  assign rsp_data_a = g_copy[0].rsp_data;
  assign rsp_data_b = g_copy[1].rsp_data;

  // Walk words that differ only in the payload of invalid words give the same responses
  always_comb begin
    assume (walk_a[W_VALID] == walk_b[W_VALID]);
    if (walk_a[W_VALID])
      assume (walk_a == walk_b);
    assert (rsp_valid_a == rsp_valid_b);
    if (EVERY_CYCLE || rsp_valid_a)
      assert (rsp_data_a == rsp_data_b);
  end

endmodule
