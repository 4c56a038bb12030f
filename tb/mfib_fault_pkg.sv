// SRAM faults and accesses for the testbench
package mfib_fault_pkg;

  localparam int MAX_FAULTS = 256;
  localparam int MAX_MACROS = 64;

  // fault kinds
  localparam int unsigned STUCK_AT = 0;
  localparam int unsigned COUPLING = 1;
  localparam int unsigned ADDRESS = 2;

  // Each fault sits in one macro, named by two parts of its instance path.
  //   STUCK_AT: bit fault_bit of word fault_addr always holds fault_value.
  //   COUPLING: a write that takes bit fault_bit of word fault_addr from 0 to 1
  //             sets bit fault_other_bit of word fault_other_addr to fault_value.
  //   ADDRESS:  every access to word fault_addr reaches word fault_other_addr.
  int unsigned fault_count = 0;
  string fault_slice[MAX_FAULTS];
  string fault_macro[MAX_FAULTS];
  int unsigned fault_kind[MAX_FAULTS];
  int unsigned fault_addr[MAX_FAULTS];
  int unsigned fault_bit[MAX_FAULTS];
  bit fault_value[MAX_FAULTS];
  int unsigned fault_other_addr[MAX_FAULTS];
  int unsigned fault_other_bit[MAX_FAULTS];

  // Set by plant() for a coupling or address fault. Without it the SRAM model
  // skips their lookups, which would double the time of a run with many
  // stuck-at cells.
  bit other_kinds = 1'b0;

  // Each SRAM model takes a slot at start-up and counts the cycles in which
  // its chip enable is high, so that the bench can hold the design to the
  // rule that a memory is enabled only for an access that a packet or the
  // march makes.
  int unsigned macro_count = 0;
  string macro_path[MAX_MACROS];
  int unsigned enables[MAX_MACROS];

  function automatic bit contains(string text, string part);
    if (part.len() == 0)
      return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Add a fault; returns 0 when the table is full
  function automatic bit plant(int unsigned kind, string slice, string macro, int unsigned addr, int unsigned bit_index,
                               bit value, int unsigned other_addr, int unsigned other_bit);
    int unsigned f;
    f = fault_count;
    if (f >= MAX_FAULTS)
      return 1'b0;
    fault_kind[f] = kind;
    fault_slice[f] = slice;
    fault_macro[f] = macro;
    fault_addr[f] = addr;
    fault_bit[f] = bit_index;
    fault_value[f] = value;
    fault_other_addr[f] = other_addr;
    fault_other_bit[f] = other_bit;
    fault_count = f + 1;
    if (kind != STUCK_AT)
      other_kinds = 1'b1;
    return 1'b1;
  endfunction

  // Each fault is matched on its address before its path, in a nested if,
  // because the path match is slow and a simulator may evaluate both sides of
  // a logical and
  function automatic logic [63:0] apply(string path, int unsigned addr, logic [63:0] word);
    logic [63:0] result;
    result = word;
    for (int unsigned f = 0; f < fault_count && f < MAX_FAULTS; f++)
      if (fault_kind[f] == STUCK_AT && fault_addr[f] == addr)
        if (contains(path, fault_slice[f]) && contains(path, fault_macro[f]))
          result[fault_bit[f]] = fault_value[f];
    return result;
  endfunction

  // the word that an access to addr reaches
  function automatic int unsigned decode(string path, int unsigned addr);
    for (int unsigned f = 0; f < fault_count && f < MAX_FAULTS; f++)
      if (fault_kind[f] == ADDRESS && fault_addr[f] == addr)
        if (contains(path, fault_slice[f]) && contains(path, fault_macro[f]))
          return fault_other_addr[f];
    return addr;
  endfunction

  // The victim of a write that takes an aggressor bit from 0 to 1, packed as
  // {hit, value, bit[5:0], address[7:0]}; hit is 0 when there is none
  function automatic logic [15:0] couple(string path, int unsigned addr, logic [63:0] old_word, logic [63:0] new_word);
    for (int unsigned f = 0; f < fault_count && f < MAX_FAULTS; f++)
      if (fault_kind[f] == COUPLING && fault_addr[f] == addr && old_word[fault_bit[f]] === 1'b0
          && new_word[fault_bit[f]] === 1'b1)
        if (contains(path, fault_slice[f]) && contains(path, fault_macro[f]))
          return {1'b1, fault_value[f], 6'(fault_other_bit[f]), 8'(fault_other_addr[f])};
    return '0;
  endfunction

  function automatic int register_macro(string path);
    int slot;
    slot = int'(macro_count);
    if (slot >= MAX_MACROS)
      return -1;
    macro_path[slot] = path;
    enables[slot] = 0;
    macro_count = macro_count + 1;
    return slot;
  endfunction

  function automatic void count_enable(int slot);
    enables[slot] = enables[slot] + 1;
  endfunction

  // the slot of the macro whose path holds both parts, or -1
  function automatic int find_macro(string slice, string macro);
    for (int slot = 0; slot < int'(macro_count) && slot < MAX_MACROS; slot++)
      if (contains(macro_path[slot], slice) && contains(macro_path[slot], macro))
        return slot;
    return -1;
  endfunction

endpackage
