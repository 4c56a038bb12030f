// JTAG test access port
module mfib_tap
  import mfib_pkg::*;
(
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  output logic                 tdo_en,
  output logic                 test_mode,
  output logic                 two_pulse,
  output logic                 mbist_start,
  output logic                 tap_active,
  input  logic                 mbist_done,
  input  logic                 mbist_pass,
  input  logic                 mbist_aborted,
  input  logic [9*RECORDS-1:0] mbist_records
);

  // TAP states
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int IDCODE_W = 32;
  localparam int SCAN_CONFIG_W = 2;

  // Keep the 4-bit code, in which every value is a state. A one-hot recoding by
  // synthesis has values outside the diagram, from which TMS alone never
  // reaches Test-Logic-Reset after power-up.
  (* fsm_encoding = "none" *) logic [3:0] state;
  logic [3:0] next_state;

  // Follow the TAP state diagram; an unknown state in simulation falls back to Test-Logic-Reset
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // The last four TMS samples. Five TCK edges with TMS high reach
  // Test-Logic-Reset from every state of the diagram, so the fifth edge can
  // load it outright. That changes nothing for a known state, and it lets a
  // four-state gate netlist leave an unknown power-up state on TMS alone: the
  // history is a plain shift, known after four edges, and Test-Logic-Reset is
  // all ones, so the load is an OR that dominates the unknown next state.
  logic [3:0] tms_history;
  logic       tms_reset;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tms_history <= 4'b0000;
    else
      tms_history <= {tms_history[2:0], tms};
  end

  assign tms_reset = tms & (&tms_history);

  // State register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= tms_reset ? TEST_LOGIC_RESET : next_state;
  end

  // Drop the reset level on the falling edge of TCK in Test-Logic-Reset and raise it on the falling edge in the
  // state after, so that it stays low for a whole TCK period and the core clock always sees it
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_active <= 1'b0;
    else
      tap_active <= state != TEST_LOGIC_RESET;
  end

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  // Instruction shift register, on the rising edge of TCK
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Instruction, latched on the falling edge of TCK in Update-IR and reset to IDCODE on the falling edge in
  // Test-Logic-Reset, as IEEE 1149.1 has it
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  logic select_idcode;
  logic select_scan_config;
  logic select_control;
  logic select_status;

  // Decode the instruction; codes not listed select BYPASS
  assign select_idcode = instruction == IR_IDCODE;
  assign select_scan_config = instruction == IR_SCAN_CONFIG;
  assign select_control = instruction == IR_MBIST_CONTROL;
  assign select_status = instruction == IR_MBIST_STATUS;

  logic done_sync;
  logic aborted_sync;

  // Bring the MBIST status into TCK
  mfib_sync u_sync_done (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  mfib_sync u_sync_aborted (
    .clk (tck),
    .d   (mbist_aborted),
    .q   (aborted_sync)
  );

  logic [STATUS_W-1:0] status;

  // Take pass and the records only once done is seen, since they are stable from then on
  assign status = {mbist_records & {9 * RECORDS{done_sync}}, aborted_sync, mbist_pass & done_sync, done_sync};

  logic [STATUS_W-1:0] dr_shift;
  logic [STATUS_W-1:0] dr_capture;
  logic [STATUS_W-1:0] dr_shifted;

  // Select the captured value
  always_comb begin
    dr_capture = '0;
    if (select_idcode)
      dr_capture[IDCODE_W-1:0] = IDCODE_VALUE;
    else if (select_scan_config)
      dr_capture[SCAN_CONFIG_W-1:0] = {two_pulse, test_mode};
    else if (select_status)
      dr_capture = status;
  end

  // Shift towards bit 0, entering TDI at the top of the selected register
  always_comb begin
    dr_shifted = {1'b0, dr_shift[STATUS_W-1:1]};
    if (select_idcode)
      dr_shifted[IDCODE_W-1] = tdi;
    else if (select_scan_config)
      dr_shifted[SCAN_CONFIG_W-1] = tdi;
    else if (select_status)
      dr_shifted[STATUS_W-1] = tdi;
    else
      dr_shifted[0] = tdi;
  end

  // Data register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR)
      dr_shift <= dr_shifted;
  end

  // Update SCAN_CONFIG on the falling edge of TCK in Update-DR, and clear it on the falling edge in
  // Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      two_pulse <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      two_pulse <= 1'b0;
    end else if (state == UPDATE_DR && select_scan_config) begin
      test_mode <= dr_shift[0];
      two_pulse <= dr_shift[1];
    end
  end

  // Toggle the MBIST start on the falling edge of TCK in Update-DR. Clear the toggle in Test-Logic-Reset as
  // trst_n does: it falls at the same TCK edge as tap_active, and the sequencer sees the toggle one cycle after
  // the TAP reset level, so the change cannot look like a start.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_start <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      mbist_start <= 1'b0;
    else if (state == UPDATE_DR && select_control && dr_shift[0])
      mbist_start <= ~mbist_start;
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
      if (state == SHIFT_IR)
        tdo <= ir_shift[0];
      else if (state == SHIFT_DR)
        tdo <= dr_shift[0];
    end
  end

endmodule
