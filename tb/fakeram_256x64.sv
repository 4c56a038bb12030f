// fakeram_256x64 behavioural model
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import mfib_fault_pkg::count_enable;

  logic [63:0] mem [0:255];
  string path;
  int slot;

  initial begin
    path = $sformatf("%m");
    slot = mfib_fault_pkg::register_macro(path);
  end

  // Count the enabled cycles
  always @(posedge clk)
    if (ce_in === 1'b1 && slot >= 0)
      count_enable(slot);

  // Write replaces the word; the output holds while disabled. With coupling
  // or address faults planted, an access may reach another word and a write
  // may disturb one. Without, addr_in indexes the array directly, as before
  // those kinds existed, so that an unknown address behaves as in any
  // four-state model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (!mfib_fault_pkg::other_kinds) begin
        if (we_in)
          mem[addr_in] <= mfib_fault_pkg::apply(path, int'(addr_in), wd_in);
        else
          rd_out <= mfib_fault_pkg::apply(path, int'(addr_in), mem[addr_in]);
      end else begin
        int unsigned row;
        logic [15:0] victim;
        logic [63:0] written;
        row = mfib_fault_pkg::decode(path, int'(addr_in));
        if (we_in) begin
          written = mfib_fault_pkg::apply(path, row, wd_in);
          mem[row[7:0]] <= written;
          victim = mfib_fault_pkg::couple(path, row, mem[row[7:0]], written);
          if (victim[15])
            mem[victim[7:0]][victim[13:8]] <= victim[14];
        end else begin
          rd_out <= mfib_fault_pkg::apply(path, row, mem[row[7:0]]);
        end
      end
    end
  end

  // The clock-to-output delay that an SDF file gives, in the timed benches alone
`ifdef MFIB_SDF
  specify
    (clk *> rd_out) = 0;
  endspecify
`endif

endmodule
