// Proof rules
package proof_pkg;

  import mfib_pkg::*;

  // An active lookup entering trie level M is either in its group walk at depth M (M at most 7), or in
  // its source walk at depth d, started at level M - d, which is 1 to 8.
  function automatic logic walk_bound(input logic [WALK_W-1:0] walk, input int level);
    logic [1:0] phase;
    int depth;
    phase = walk[W_PHASE_HI:W_PHASE_LO];
    depth = int'(walk[W_DEPTH_HI:W_DEPTH_LO]);
    if (!walk[W_VALID] || walk[W_KIND_HI:W_KIND_LO] != KIND_LOOKUP)
      return 1'b1;
    if (phase == PHASE_GROUP)
      return level <= 7 && depth == level;
    if (phase == PHASE_SOURCE)
      return level - depth >= 1 && level - depth <= 8;
    return 1'b1;
  endfunction

  // Two SRAM accesses are the same when the enables agree and, while enabled, so do the kind, the address and
  // the data written. Pins of a disabled SRAM do not count.
  function automatic logic same_access(input logic enable_a, input logic write_a, input logic [7:0] addr_a,
                                       input logic [63:0] data_a, input logic enable_b, input logic write_b,
                                       input logic [7:0] addr_b, input logic [63:0] data_b);
    if (enable_a != enable_b)
      return 1'b0;
    if (!enable_a)
      return 1'b1;
    return write_a == write_b && addr_a == addr_b && (!write_a || data_a == data_b);
  endfunction

endpackage
