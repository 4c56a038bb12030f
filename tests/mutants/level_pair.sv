// Original and mutated trie level side by side
module level_pair
  import mfib_pkg::*;
  import proof_pkg::*;
#(
  parameter bit SHARED_WALK = 1'b1,
  parameter int RESET_MIN = 1,
  parameter int WALK_LEVEL = -1
)
(
  input logic              clk,
  input logic              rst,
  input logic [4:0]        level_id,
  input logic              inhibit,
  input logic [WALK_W-1:0] walk_in_a,
  input logic [WALK_W-1:0] walk_in_b,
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

  logic [WALK_W-1:0] walk_b;
  logic [WALK_W-1:0] walk_out_a;
  logic [WALK_W-1:0] walk_out_b;
  logic [2:0]        fail_a;
  logic [2:0]        fail_b;
  logic [23:0]       fail_addr_a;
  logic [23:0]       fail_addr_b;

  // With SHARED_WALK clear, the copies may differ in the payload of an invalid walk word
  assign walk_b = SHARED_WALK ? walk_in_a : walk_in_b;

  mfib_level u_a (
    .clk              (clk),
    .rst              (rst),
    .level_id         (level_id),
    .inhibit          (inhibit),
    .walk_in          (walk_in_a),
    .walk_out         (walk_out_a),
    .mbist_en         (mbist_en),
    .mbist_clear      (mbist_clear),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_inv        (mbist_inv),
    .mbist_check      (mbist_check),
    .mbist_check_addr (mbist_check_addr),
    .mbist_check_inv  (mbist_check_inv),
    .mbist_fail       (fail_a),
    .mbist_fail_addr  (fail_addr_a)
  );

  mfib_level_mutant u_b (
    .clk              (clk),
    .rst              (rst),
    .level_id         (level_id),
    .inhibit          (inhibit),
    .walk_in          (walk_b),
    .walk_out         (walk_out_b),
    .mbist_en         (mbist_en),
    .mbist_clear      (mbist_clear),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_inv        (mbist_inv),
    .mbist_check      (mbist_check),
    .mbist_check_addr (mbist_check_addr),
    .mbist_check_inv  (mbist_check_inv),
    .mbist_fail       (fail_b),
    .mbist_fail_addr  (fail_addr_b)
  );

  logic started;
  logic [4:0] level_first;
  logic rst_1;
  logic rst_2;

  // Remember the strap and the last two reset values
  always_ff @(posedge clk) begin
    started <= 1'b1;
    level_first <= level_id;
    rst_1 <= rst;
    rst_2 <= rst_1;
  end

  // Hold the environment to what the top can drive
  always_comb begin
    if (started)
      assume (level_id == level_first);
    if (RESET_MIN >= 2)
      assume (!(rst_1 && !rst_2 && !rst));
    if (!SHARED_WALK) begin
      assume (walk_in_a[W_VALID] == walk_in_b[W_VALID]);
      if (walk_in_a[W_VALID])
        assume (walk_in_a == walk_in_b);
    end
    if (WALK_LEVEL >= 0)
      assume (walk_bound(walk_in_a, WALK_LEVEL));
  end

  // Compare the ports, and every SRAM access of the two copies
  always_comb begin
    assert (walk_out_a[W_VALID] == walk_out_b[W_VALID]);
    if (SHARED_WALK || walk_out_a[W_VALID])
      assert (walk_out_a == walk_out_b);
    assert (fail_a == fail_b);
    assert (fail_addr_a == fail_addr_b);
    assert (same_access(u_a.u_node0.ram_enable, u_a.u_node0.ram_write, u_a.u_node0.ram_addr, u_a.u_node0.ram_data,
                        u_b.u_node0.ram_enable, u_b.u_node0.ram_write, u_b.u_node0.ram_addr, u_b.u_node0.ram_data));
    assert (same_access(u_a.u_node1.ram_enable, u_a.u_node1.ram_write, u_a.u_node1.ram_addr, u_a.u_node1.ram_data,
                        u_b.u_node1.ram_enable, u_b.u_node1.ram_write, u_b.u_node1.ram_addr, u_b.u_node1.ram_data));
    assert (same_access(u_a.u_result.ram_enable, u_a.u_result.ram_write, u_a.u_result.ram_addr, u_a.u_result.ram_data,
                        u_b.u_result.ram_enable, u_b.u_result.ram_write, u_b.u_result.ram_addr, u_b.u_result.ram_data));
  end

endmodule
