// Walk position through one trie level
module level_walk
  import mfib_pkg::*;
  import proof_pkg::*;
(
  input logic              clk,
  input logic              rst,
  input logic [4:0]        level,
  input logic [4:0]        level_id,
  input logic              inhibit,
  input logic [WALK_W-1:0] walk_in,
  input logic              mbist_en,
  input logic              mbist_clear,
  input logic              mbist_we,
  input logic              mbist_re,
  input logic [7:0]        mbist_addr,
  input logic              mbist_inv,
  input logic              mbist_check,
  input logic [7:0]        mbist_check_addr,
  input logic              mbist_check_inv
);

  logic [WALK_W-1:0] walk_out;
  logic [2:0]        fail;
  logic [23:0]       fail_addr;

  mfib_level_mutant u_level (
    .clk              (clk),
    .rst              (rst),
    .level_id         (level_id),
    .inhibit          (inhibit),
    .walk_in          (walk_in),
    .walk_out         (walk_out),
    .mbist_en         (mbist_en),
    .mbist_clear      (mbist_clear),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_inv        (mbist_inv),
    .mbist_check      (mbist_check),
    .mbist_check_addr (mbist_check_addr),
    .mbist_check_inv  (mbist_check_inv),
    .mbist_fail       (fail),
    .mbist_fail_addr  (fail_addr)
  );

  logic started;
  logic [4:0] level_first;

  // Remember the trie level that the words arrive at
  always_ff @(posedge clk) begin
    started <= 1'b1;
    level_first <= level;
  end

  // Words that keep the rule at trie level 0 to 15 must keep it at the next level
  always_comb begin
    assume (level <= 5'd15);
    if (started)
      assume (level == level_first);
    assume (walk_bound(walk_in, int'(level)));
    assert (walk_bound(walk_out, int'(level) + 1));
  end

endmodule
