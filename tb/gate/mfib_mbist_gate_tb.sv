// MBIST run of the final netlist
`timescale 1ns / 1ps

module mfib_mbist_gate_tb;

  mfib_tb bench ();

  // Plant a stuck-at cell named on the command line before the first MBIST run
  initial begin
    string slice;
    string macro;
    int address;
    int bit_index;
    int value;
    if ($value$plusargs("fault_slice=%s", slice)) begin
      if (!$value$plusargs("fault_macro=%s", macro) || !$value$plusargs("fault_addr=%d", address)
          || !$value$plusargs("fault_bit=%d", bit_index) || !$value$plusargs("fault_value=%d", value)) begin
        $display("BENCH FAIL: a planted fault needs +fault_macro, +fault_addr, +fault_bit and +fault_value");
        $finish;
      end
      mfib_fault_pkg::fault_slice[0] = slice;
      mfib_fault_pkg::fault_macro[0] = macro;
      mfib_fault_pkg::fault_addr[0] = address;
      mfib_fault_pkg::fault_bit[0] = bit_index;
      mfib_fault_pkg::fault_value[0] = value[0];
      mfib_fault_pkg::fault_count = 1;
      $display("[mbist] planted: %s %s address %0d bit %0d stuck at %0d", slice, macro, address, bit_index, value);
    end
  end

endmodule
