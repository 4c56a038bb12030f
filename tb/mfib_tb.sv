// mfib testbench
`timescale 1ns / 1ps

module mfib_tb;

  import mfib_pkg::*;

  // request fields
  localparam int REQ_KIND_HI = 95;
  localparam int REQ_KIND_LO = 93;
  localparam int REQ_LEVEL_HI = 92;
  localparam int REQ_LEVEL_LO = 89;
  localparam int REQ_MEMORY = 88;
  localparam int REQ_ADDR_HI = 87;
  localparam int REQ_ADDR_LO = 79;
  localparam int REQ_WORD_HI = 63;
  localparam int REQ_WORD_LO = 0;
  localparam int REQ_DATA_HI = 55;
  localparam int REQ_DATA_LO = 0;
  localparam int REQ_VRF_LO = 85;
  localparam int REQ_IIF_LO = 12;
  localparam int REQ_GROUP_LO = 53;
  localparam int REQ_SOURCE_LO = 21;
  localparam int REQ_TAG_LO = 0;

  // response fields
  localparam int RSP_CONFIG = 63;
  localparam int RSP_UNCORRECTABLE = 62;
  localparam int RSP_CORRECTED = 61;
  localparam int RSP_RPF = 35;
  localparam int RSP_CLASS_LO = 32;
  localparam int RSP_INDEX_LO = 12;
  localparam int RSP_TAG_LO = 0;
  localparam int RSP_KIND_HI = 59;
  localparam int RSP_KIND_LO = 57;
  localparam int RSP_DATA_HI = 55;
  localparam int RSP_DATA_LO = 0;

  // test access
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int SCAN_CONFIG_W = 2;
  localparam int DR_MAX = 512;
  localparam int RECORD_W = 9;
  localparam int MARCH_CYCLES = 2 * 10 * 256;
  localparam int MBIST_LIMIT = 20000;
  localparam int START_LIMIT = 12000;
  localparam real TCK_HALF_NS = 10.0;
  localparam real SCAN_HALF_NS = 5.0;

  // table words built by the bench
  localparam int CODE_PATTERNS = 69;
  localparam int UNUSED_INTERFACE = 511;
  localparam int CHAIN_NODE = 100;
  localparam int PROBE_VARIANTS = 8;
  localparam int PROBE_VRF = 16;
  localparam int PROBE_CHAIN = 120;
  localparam int PROBE_CHILD = 256;
  localparam int EMPTY_NODE = 250;
  localparam int CHILD_RESULT = 160;
  localparam int CARRIER_RESULT = 160;

  // bench limits
  localparam int MAX_ENTRIES = 16384;
  localparam int MAX_ERRORS = 20;
  localparam int EXIT_BOUND = 64;
  localparam int SHIFT_EDGES = 800;

  typedef struct {
    logic valid;
    logic [95:0] data;
    bit answered;
    logic [63:0] response;
  } entry_t;

  typedef struct {
    int due;
    logic [63:0] data;
    int window_id;
  } expected_t;

  typedef struct {
    int key;
    logic [63:0] response;
  } read_t;

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [95:0] req_data = '0;
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic jtag_trst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  mfib dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .jtag_trst_n(jtag_trst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string case_dir = "tests/cases";
  real period_ns = 0.0;
  real clk_high_ns = 0.0;
  real clk_low_ns = 0.0;
  int errors = 0;
  int cycle = 0;
  int cycle_limit = 100000;

  // port expectations
  bit reset_seen = 1'b1;
  int reset_edge = 0;
  int release_edge = 0;
  int open_edge = 0;
  bit mbist_holds_port = 1'b0;
  expected_t expected_queue[$];
  bit check_port = 1'b0;
  bit keep_history = 1'b0;
  bit rsp_history[int];
  int responses_checked = 0;

  // requests at the edges of an MBIST run, which the port may take or drop
  int window_count = 0;
  bit window_answered[int];
  entry_t window_entries[int];
  int window_edge[int];

  // clock-edge rules for rsp_valid and the TDO pins
  bit watch_rsp = 1'b0;
  bit watch_tdo = 1'b0;
  realtime tck_fall_ns = -1.0;
  bit scan_clocking = 1'b0;
  realtime clk_edge_ns = -1.0;
  realtime scan_edge_ns = -1.0;
  int rsp_data_changes = 0;
  realtime rsp_data_change_ns = -1.0;

  // throughput measurement
  bit measuring = 1'b0;
  int first_response_edge = -1;
  int last_response_edge = -1;
  int measured_responses = 0;
  realtime first_response_ns = 0.0;

  // TAP reference state and scan results
  tap_state_t tap_state = TAP_RESET;
  bit tap_known = 1'b0;
  int tap_capture_cycle = 0;
  int tap_update_cycle = 0;

  // vectors
  logic [96:0] request_file [0:MAX_ENTRIES];
  logic [63:0] response_file [0:MAX_ENTRIES];
  entry_t table_case[$];
  entry_t table_writes[$];
  entry_t lookup_pool[$];
  int lookup_next = 0;
  logic [55:0] table_data[int];
  int table_keys[$];
  bit traffic_on = 1'b0;
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15;

  // Report. The run goes on to the end of the time step after $finish, so printing stops with it.
  bit stopping = 1'b0;

  function automatic void fail(input string text);
    if (stopping)
      return;
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      stopping = 1'b1;
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    if (!stopping)
      $display("[cycle %0d] %s", cycle, text);
  endfunction

  // core clock from the period given by the run
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL: no +period_ns= given");
      stopping = 1'b1;
      $finish;
    end else begin
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
    end
  end

  // TCK runs freely, offset from clk, and skips its rising edges while parked low
  bit tck_parked = 1'b0;

  initial begin
    #3.7;
    forever begin
      #(TCK_HALF_NS);
      if (!tck_parked)
        jtag_tck = 1'b1;
      #(TCK_HALF_NS) jtag_tck = 1'b0;
    end
  end

  // count edges, follow rst_n as the design samples it, and bound the run
  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_ns = $realtime;
    if (rst_n === 1'b0 && !reset_seen) begin
      reset_seen = 1'b1;
      reset_edge = cycle;
      drop_expected_from(cycle + 5);
    end else if (rst_n === 1'b1 && reset_seen) begin
      reset_seen = 1'b0;
      release_edge = cycle;
      open_edge = cycle + 5;
    end
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog, run %s passed %0d cycles", test_name, cycle_limit);
      stopping = 1'b1;
      $finish;
    end
  end

  always @(posedge scan_clk) scan_edge_ns = $realtime;

  // rsp_valid and rsp_data may change only at an edge of the core clock
  always @(rsp_valid or rsp_data) begin
    if (watch_rsp && $realtime != clk_edge_ns && !(scan_clocking && $realtime == scan_edge_ns))
      fail($sformatf("rsp_valid %b or rsp_data %h changed away from a clock edge (last clk edge %0.3f ns)",
                     rsp_valid, rsp_data, clk_edge_ns));
  end

  always @(rsp_data) begin
    if ($realtime != rsp_data_change_ns)
      rsp_data_changes++;
    rsp_data_change_ns = $realtime;
  end

  // jtag_tdo and jtag_tdo_en may change only at a falling edge of TCK, or in TAP reset
  always @(negedge jtag_tck) tck_fall_ns = $realtime;

  always @(jtag_tdo or jtag_tdo_en) begin
    if (watch_tdo && jtag_trst_n === 1'b1 && $realtime != tck_fall_ns)
      fail($sformatf("jtag_tdo %b or jtag_tdo_en %b changed away from a falling edge of TCK", jtag_tdo, jtag_tdo_en));
  end

  // compare the port with the expected responses at every edge
  always @(negedge clk) begin
    if (check_port) begin
      if (keep_history)
        rsp_history[cycle] = rsp_valid;
      if (measuring && rsp_valid === 1'b1) begin
        if (first_response_edge < 0) begin
          first_response_edge = cycle;
          first_response_ns = clk_edge_ns;
        end
        last_response_edge = cycle;
        measured_responses++;
      end
      while (expected_queue.size() > 0 && expected_queue[0].due < cycle) begin
        fail($sformatf("response %h due at edge %0d was never checked", expected_queue[0].data, expected_queue[0].due));
        void'(expected_queue.pop_front());
      end
      if (expected_queue.size() > 0 && expected_queue[0].due == cycle && expected_queue[0].window_id >= 0) begin
        window_answered[expected_queue[0].window_id] = rsp_valid === 1'b1;
        if (rsp_valid === 1'b1 && rsp_data !== expected_queue[0].data)
          fail($sformatf("wrong response at edge %0d: seen %h, expected %h", cycle, rsp_data, expected_queue[0].data));
        else if (rsp_valid === 1'b1)
          responses_checked++;
        void'(expected_queue.pop_front());
      end else if (expected_queue.size() > 0 && expected_queue[0].due == cycle) begin
        if (rsp_valid !== 1'b1)
          fail($sformatf("missing response at edge %0d: rsp_valid %b, expected %h", cycle, rsp_valid, expected_queue[0].data));
        else if (rsp_data !== expected_queue[0].data)
          fail($sformatf("wrong response at edge %0d: seen %h, expected %h", cycle, rsp_data, expected_queue[0].data));
        else
          responses_checked++;
        void'(expected_queue.pop_front());
      end else if (rsp_valid !== 1'b0) begin
        fail($sformatf("unexpected response at edge %0d: rsp_valid %b, rsp_data %h", cycle, rsp_valid, rsp_data));
      end
    end
  end

  // TAP state by IEEE 1149.1, to check jtag_tdo_en
  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TAP_RESET;
      tap_known <= 1'b0;
    end else begin
      if (tap_known && jtag_tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
        fail($sformatf("jtag_tdo_en is %b in TAP state %s", jtag_tdo_en, tap_state.name()));
      tap_state <= tap_next(tap_state, jtag_tms);
      tap_known <= 1'b1;
    end
  end

  // expected responses
  function automatic void drop_expected_from(input int edge_number);
    while (expected_queue.size() > 0 && expected_queue[$].due >= edge_number)
      void'(expected_queue.pop_back());
  endfunction

  function automatic bit accepts(input int edge_number);
    return !reset_seen && rst_n === 1'b1 && edge_number >= open_edge && !mbist_holds_port;
  endfunction

  // drive one request, sampled at the next rising edge
  task automatic send(input logic valid, input logic [95:0] data, input bit answered, input logic [63:0] response);
    @(negedge clk);
    req_valid = valid;
    req_data = data;
    if (valid && answered && accepts(cycle + 1))
      expected_queue.push_back('{due: cycle + 1 + LATENCY, data: response, window_id: -1});
  endtask

  // a request that the port may take, with the right response, or drop
  task automatic send_in_window(input entry_t entry);
    @(negedge clk);
    req_valid = entry.valid;
    req_data = entry.data;
    if (entry.valid && entry.answered && accepts(cycle + 1)) begin
      window_entries[window_count] = entry;
      window_edge[window_count] = cycle + 1;
      expected_queue.push_back('{due: cycle + 1 + LATENCY, data: entry.response, window_id: window_count});
      window_count++;
    end
  endtask

  // The port changes state once in a window: the requests it answered must come before the dropped
  // ones when it closes, and after them when it opens.
  function automatic void check_window(input int first, input int last, input bit closing, input string what);
    int answered;
    answered = 0;
    for (int id = first; id <= last; id++) begin
      answered += int'(window_answered[id]);
      if (id > first && window_answered[id] != window_answered[id - 1] && window_answered[id] == closing)
        fail($sformatf("%s: request %0d of the window answered out of turn", what, id - first));
    end
    if (last < first || window_answered[first] != closing || window_answered[last] == closing)
      fail($sformatf("%s: the port did not change state inside the window", what));
    note($sformatf("%s: %0d of %0d requests answered", what, answered, last - first + 1));
  endfunction

  // an edge named by its offset from a reference edge, F+3 or m-1
  function automatic string edge_name(input string reference, input int offset);
    return offset < 0 ? $sformatf("%s-%0d", reference, -offset) : $sformatf("%s+%0d", reference, offset);
  endfunction

  // Requests of a window sampled up to edge F + keep_until must find the port in its first state, and those
  // sampled from edge F + change_by on in its second, where F is the reference edge.
  function automatic void check_window_edges(input int first, input int last, input bit closing, input int reference,
                                             input int keep_until, input int change_by, input string what);
    string first_state;
    string second_state;
    bit changed;
    int change;
    bit early;
    bit late;
    first_state = "answered";
    second_state = "dropped";
    if (!closing) begin
      first_state = "dropped";
      second_state = "answered";
    end
    changed = 1'b0;
    change = 0;
    early = 1'b0;
    late = 1'b0;
    for (int id = first; id <= last; id++) begin
      if (!changed && window_answered[id] != closing) begin
        changed = 1'b1;
        change = window_edge[id] - reference;
      end
      if (!early && window_edge[id] <= reference + keep_until && window_answered[id] != closing) begin
        early = 1'b1;
        fail($sformatf("%s: request sampled at edge %s %s, expected %s up to edge %s", what,
                       edge_name("F", window_edge[id] - reference), second_state, first_state,
                       edge_name("F", keep_until)));
      end
      if (!late && window_edge[id] >= reference + change_by && window_answered[id] == closing) begin
        late = 1'b1;
        fail($sformatf("%s: request sampled at edge %s %s, expected %s from edge %s", what,
                       edge_name("F", window_edge[id] - reference), first_state, second_state,
                       edge_name("F", change_by)));
      end
    end
    if (changed)
      note($sformatf("%s: first request %s at edge %s", what, second_state, edge_name("F", change)));
    else
      note($sformatf("%s: every request %s", what, first_state));
  endfunction

  task automatic idle(input int count);
    repeat (count) send(1'b0, '0, 1'b0, '0);
  endtask

  task automatic drain();
    while (expected_queue.size() > 0)
      send(1'b0, '0, 1'b0, '0);
  endtask

  task automatic play(input entry_t entries[$]);
    foreach (entries[i])
      send(entries[i].valid, entries[i].data, entries[i].answered, entries[i].response);
  endtask

  task automatic send_lookup();
    entry_t entry;
    entry = lookup_pool[lookup_next];
    lookup_next = (lookup_next + 1) % lookup_pool.size();
    send(1'b1, entry.data, 1'b1, entry.response);
  endtask

  task automatic traffic();
    while (traffic_on)
      send_lookup();
    idle(1);
  endtask

  task automatic lookups(input int count);
    repeat (count) send_lookup();
  endtask

  // read a case written by the reference model
  task automatic load_case(input string name, output entry_t entries[$]);
    string request_path;
    string response_path;
    int file;
    int request_count;
    int response_count;
    int response_index;
    entry_t entry;

    request_path = {case_dir, "/", name, ".req"};
    response_path = {case_dir, "/", name, ".rsp"};
    entries.delete();
    foreach (request_file[i])
      request_file[i] = '1;
    foreach (response_file[i])
      response_file[i] = '1;

    // check that both files exist before reading them
    file = $fopen(request_path, "r");
    if (file == 0) begin
      fail({"cannot read ", request_path});
      return;
    end
    $fclose(file);
    file = $fopen(response_path, "r");
    if (file == 0) begin
      fail({"cannot read ", response_path});
      return;
    end
    $fclose(file);
    $readmemh(request_path, request_file);
    $readmemh(response_path, response_file);

    // the first line holds the count, and the file must end there
    request_count = int'(request_file[0][31:0]);
    response_count = int'(response_file[0][31:0]);
    if (request_file[0][96:32] != 0 || request_count < 1 || request_count >= MAX_ENTRIES
        || request_file[request_count] == '1 || request_file[request_count + 1] != '1) begin
      fail($sformatf("%s: count %0d does not match its entries", request_path, request_count));
      return;
    end
    if (response_file[0][63:32] != 0 || response_count >= MAX_ENTRIES
        || (response_count > 0 && response_file[response_count] == '1) || response_file[response_count + 1] != '1) begin
      fail($sformatf("%s: count %0d does not match its entries", response_path, response_count));
      return;
    end

    // pair every packet of kinds 0 to 3 with the next response
    response_index = 1;
    for (int i = 1; i <= request_count; i++) begin
      entry.valid = request_file[i][96];
      entry.data = request_file[i][95:0];
      entry.answered = entry.valid && request_file[i][REQ_KIND_HI:REQ_KIND_LO] <= REQ_READ;
      entry.response = '0;
      if (entry.answered) begin
        if (response_index > response_count) begin
          fail($sformatf("%s: more answered requests than the %0d responses", request_path, response_count));
          return;
        end
        entry.response = response_file[response_index];
        response_index++;
      end
      entries.push_back(entry);
    end
    if (response_index != response_count + 1)
      fail($sformatf("%s: %0d responses left unpaired", response_path, response_count + 1 - response_index));
    note($sformatf("loaded %s: %0d cycles, %0d responses", name, request_count, response_count));
  endtask

  // table case: its writes, its lookups and the words it leaves
  function automatic int word_key(input logic [95:0] request);
    int address;
    address = request[REQ_MEMORY] ? int'(request[REQ_ADDR_LO +: 8]) : int'(request[REQ_ADDR_HI:REQ_ADDR_LO]);
    return int'(request[REQ_LEVEL_HI:REQ_LEVEL_LO]) * 1024 + int'(request[REQ_MEMORY]) * 512 + address;
  endfunction

  task automatic load_table();
    bit lookups_begun;
    load_case("table", table_case);
    table_writes.delete();
    lookup_pool.delete();
    table_data.delete();
    table_keys.delete();
    lookups_begun = 1'b0;
    foreach (table_case[i]) begin
      logic [2:0] kind;
      kind = table_case[i].data[REQ_KIND_HI:REQ_KIND_LO];
      if (table_case[i].valid && kind == REQ_LOOKUP)
        lookups_begun = 1'b1;
      if (!lookups_begun)
        table_writes.push_back(table_case[i]);
      if (table_case[i].valid && kind == REQ_LOOKUP)
        lookup_pool.push_back(table_case[i]);
      if (table_case[i].valid && kind == REQ_WRITE)
        table_data[word_key(table_case[i].data)] = table_case[i].data[REQ_DATA_HI:REQ_DATA_LO];
      if (table_case[i].valid && kind == REQ_RAW_WRITE)
        table_data.delete(word_key(table_case[i].data));
    end
    foreach (table_data[key])
      table_keys.push_back(key);
    if (lookup_pool.size() == 0 || table_keys.size() == 0)
      fail("the table case holds no lookups or no writes");
    note($sformatf("table: %0d cycles of writes, %0d lookups, %0d words", table_writes.size(), lookup_pool.size(), table_keys.size()));
  endtask

  function automatic logic [95:0] config_request(input logic [2:0] kind, input int key, input logic [63:0] word);
    logic [95:0] request;
    request = '0;
    request[REQ_KIND_HI:REQ_KIND_LO] = kind;
    request[REQ_LEVEL_HI:REQ_LEVEL_LO] = 4'(key / 1024);
    request[REQ_MEMORY] = 1'((key / 512) % 2);
    request[REQ_ADDR_HI:REQ_ADDR_LO] = 9'(key % 512);
    request[REQ_WORD_HI:REQ_WORD_LO] = word;
    return request;
  endfunction

  // read back every word that the table case wrote
  task automatic read_table();
    note($sformatf("reading back %0d table words", table_keys.size()));
    foreach (table_keys[i])
      send(1'b1, config_request(REQ_READ, table_keys[i], '0), 1'b1, config_response(REQ_READ, table_data[table_keys[i]], 1'b0, 1'b0));
  endtask

  task automatic write_table();
    note("writing the table");
    play(table_writes);
  endtask

  function automatic logic [63:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 7;
    noise ^= noise << 17;
    return noise;
  endfunction

  // a raw write of random data to a word of the table
  task automatic garbage_write(output logic [95:0] request);
    logic [63:0] pick;
    logic [63:0] word;
    int key;
    pick = next_noise();
    word = next_noise();
    key = int'(pick % 64'(table_keys.size()));
    key = table_keys[key];
    request = config_request(REQ_RAW_WRITE, key, word);
  endtask

  // TAP driver: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, code[i], captured[i]);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // a data scan that ends on the rising edge into Update-DR
  task automatic tap_scan_to_update(input logic [DR_MAX-1:0] data_in, input int length, output logic [DR_MAX-1:0] data_out);
    logic unused;
    data_out = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_capture_cycle = cycle;
    for (int i = 0; i < length; i++)
      tap_clock(i == length - 1, data_in[i], data_out[i]);
    tap_clock(1'b1, 1'b0, unused);
    tap_update_cycle = cycle;
  endtask

  task automatic tap_scan_dr(input logic [DR_MAX-1:0] data_in, input int length, output logic [DR_MAX-1:0] data_out);
    logic unused;
    tap_scan_to_update(data_in, length, data_out);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Stop TCK low after the falling edge in the state just entered, and give the last clk edge before that edge
  task automatic tck_park(output int fall_cycle);
    tck_parked = 1'b1;
    @(negedge jtag_tck);
    fall_cycle = cycle;
  endtask

  // Set TMS low while TCK is parked, so that its first rising edge leads to Run-Test/Idle
  task automatic tck_resume();
    jtag_tms = 1'b0;
    tck_parked = 1'b0;
    @(posedge jtag_tck);
  endtask

  // an instruction scan that pauses after two bits
  task automatic tap_paused_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, code[0], captured[0]);
    tap_clock(1'b1, code[1], captured[1]);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, code[2], captured[2]);
    tap_clock(1'b1, code[3], captured[3]);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // a 32-bit data scan that pauses after 16 bits
  task automatic tap_paused_dr(output logic [31:0] data_out);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 16; i++)
      tap_clock(i == 15, 1'b0, data_out[i]);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 16; i < 32; i++)
      tap_clock(i == 31, 1'b0, data_out[i]);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Capture then Update with no shift, of the data register or of the instruction register
  task automatic tap_empty_scan(input bit instruction);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    if (instruction)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_scan_ir(code, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // pulse jtag_trst_n away from TCK edges, then go to Run-Test/Idle
  task automatic tap_reset_by_trst();
    logic unused;
    @(posedge jtag_tck);
    #4.1;
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    #27.0;
    jtag_trst_n = 1'b1;
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode();
    logic [DR_MAX-1:0] value;
    tap_scan_dr('0, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE));
    else
      note($sformatf("IDCODE %h", value[31:0]));
  endtask

  task automatic check_bypass_selected();
    logic [63:0] noise_word;
    logic [DR_MAX-1:0] pattern;
    logic [DR_MAX-1:0] value;
    noise_word = next_noise();
    pattern = DR_MAX'(noise_word);
    tap_scan_dr(pattern, 16, value);
    if (value[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("16 bits in %h came out as %h, expected BYPASS %h", pattern[15:0], value[15:0], {pattern[14:0], 1'b0}));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    note($sformatf("instruction %b", code));
    tap_instruction(code);
    check_bypass_selected();
  endtask

  task automatic scan_config(input logic [1:0] write_value, output logic [1:0] read_value);
    logic [DR_MAX-1:0] value;
    tap_scan_dr(DR_MAX'(write_value), SCAN_CONFIG_W, value);
    read_value = value[1:0];
  endtask

  // power-up: both resets from time 0, checks from cycle 40, rst_n released at cycle 80
  task automatic start_up();
    logic unused;
    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
    repeat (3)
      @(posedge jtag_tck);
    #2.0;
    jtag_trst_n = 1'b1;
    tap_clock(1'b0, 1'b0, unused);
    watch_tdo = 1'b1;
    while (cycle < 40)
      @(negedge clk);
    check_port = 1'b1;
    watch_rsp = 1'b1;
    while (cycle < 80)
      @(negedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    while (reset_seen || cycle + 1 < open_edge)
      @(negedge clk);
    note($sformatf("core reset released at edge %0d, port open from edge %0d", release_edge, open_edge));
  endtask

  task automatic finish_run();
    drain();
    idle(LATENCY + 8);
    note($sformatf("%0d responses checked", responses_checked));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // sustained lookups at full rate, with the throughput and latency figures
  task automatic run_workload();
    entry_t workload_case[$];
    entry_t head[$];
    entry_t body[$];
    entry_t tail[$];
    int first_lookup;
    int last_lookup;
    int first_request_edge;
    int last_request_edge;
    int latency;
    real rate;
    real full_start_ns;
    real full_end_ns;

    cycle_limit = 14000;
    load_case("workload", workload_case);
    first_lookup = -1;
    last_lookup = -1;
    foreach (workload_case[i])
      if (workload_case[i].valid && workload_case[i].data[REQ_KIND_HI:REQ_KIND_LO] == REQ_LOOKUP) begin
        if (first_lookup < 0)
          first_lookup = i;
        last_lookup = i;
      end
    if (first_lookup < 0) begin
      fail("the workload case holds no lookups");
      return;
    end

    // the lookup phase must be back to back, with no other answered packet after it
    foreach (workload_case[i]) begin
      if (i < first_lookup)
        head.push_back(workload_case[i]);
      else if (i <= last_lookup)
        body.push_back(workload_case[i]);
      else
        tail.push_back(workload_case[i]);
      if (i >= first_lookup && i <= last_lookup
          && !(workload_case[i].valid && workload_case[i].data[REQ_KIND_HI:REQ_KIND_LO] == REQ_LOOKUP))
        fail($sformatf("workload case entry %0d breaks the back-to-back lookups", i + 1));
      if (i > last_lookup && workload_case[i].answered)
        fail($sformatf("workload case entry %0d is answered after the lookups", i + 1));
    end

    start_up();
    note($sformatf("writing the workload table (%0d cycles)", head.size()));
    play(head);
    drain();

    note($sformatf("%0d lookups back to back", body.size()));
    measuring = 1'b1;
    send(body[0].valid, body[0].data, body[0].answered, body[0].response);
    first_request_edge = cycle + 1;
    body.delete(0);
    play(body);
    last_request_edge = cycle + 1;
    full_start_ns = first_response_ns;
    full_end_ns = $realtime + clk_low_ns;
    play(tail);
    drain();
    measuring = 1'b0;

    // figures over the lookup phase
    latency = first_response_edge - first_request_edge;
    rate = last_response_edge >= first_response_edge
         ? real'(measured_responses) / real'(last_response_edge - first_response_edge + 1) : 0.0;
    // every stage holds a lookup from the first response to the last request
    $display("FIGURE full_rate_start_ns %0.3f", full_start_ns);
    $display("FIGURE full_rate_end_ns %0.3f", full_end_ns);
    $display("FIGURE results_per_cycle %0.6f", rate);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    if (measured_responses != last_request_edge - first_request_edge + 1)
      fail($sformatf("%0d responses for %0d lookups", measured_responses, last_request_edge - first_request_edge + 1));
    if (last_response_edge - first_response_edge + 1 != measured_responses)
      fail($sformatf("results per cycle %0.6f, expected 1", rate));
  endtask

  task automatic run_case(input string name);
    entry_t entries[$];
    cycle_limit = 4000;
    load_case(name, entries);
    start_up();
    note($sformatf("playing the %s case", name));
    play(entries);
  endtask

  // rst_n alone: fall and rise at given phases of the clk period after a rising edge
  task automatic core_reset_pulse(input real fall_phase, input int low_cycles, input real rise_phase);
    int k;
    int m;
    @(negedge clk);
    #(clk_low_ns + fall_phase * period_ns);
    rst_n = 1'b0;
    repeat (low_cycles)
      @(posedge clk);
    #(rise_phase * period_ns);
    rst_n = 1'b1;
    while (reset_seen)
      @(negedge clk);
    k = reset_edge;
    m = release_edge;
    note($sformatf("rst_n fell at phase %0.2f, sampled low at edge %0d, high at edge %0d (phase %0.2f)", fall_phase, k, m, rise_phase));

    // the port closes at k + 5 and the request at m + 5 is the first answered
    while (cycle <= m + 5 + LATENCY)
      @(negedge clk);
    if (rsp_history[k + 4] !== 1'b1)
      fail($sformatf("no response at edge %0d, the last before the port closes", k + 4));
    for (int e = k + 5; e < m + 5 + LATENCY; e++)
      if (rsp_history[e] !== 1'b0) begin
        fail($sformatf("rsp_valid high at edge %0d, inside the reset window %0d to %0d", e, k + 5, m + 4 + LATENCY));
        break;
      end
    if (rsp_history[m + 5 + LATENCY] !== 1'b1)
      fail($sformatf("no response at edge %0d to the request sampled at edge m + 5 = %0d", m + 5 + LATENCY, m + 5));
  endtask

  task automatic run_core_reset();
    logic [1:0] value;

    cycle_limit = 20000;
    load_table();
    start_up();
    write_table();
    drain();

    // leave the TAP holding a value that a core reset must not touch
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b10, value);
    keep_history = 1'b1;

    traffic_on = 1'b1;
    fork
      traffic();
      begin
        wait_cycles(150);
        core_reset_pulse(0.10, 2, 0.60);
        wait_cycles(30);
        core_reset_pulse(0.45, 7, 0.25);
        wait_cycles(30);
        core_reset_pulse(0.30, 3, 0.05);
        wait_cycles(30);

        // a TAP scan while the core is held in reset
        fork
          core_reset_pulse(0.90, 260, 0.95);
          begin
            logic [1:0] during;
            while (!reset_seen)
              @(negedge clk);
            scan_config(2'b10, during);
            if (during !== 2'b10)
              fail($sformatf("SCAN_CONFIG read %b during a core reset, expected 10", during));
            if (!reset_seen)
              fail("the TAP scan outlasted the core reset");
          end
        join
        wait_cycles(30);
        core_reset_pulse(0.70, 20, 0.45);
        wait_cycles(20);
        traffic_on = 1'b0;
      end
    join
    drain();

    // TAP state and table survive
    scan_config(2'b10, value);
    if (value !== 2'b10)
      fail($sformatf("SCAN_CONFIG read %b after core resets, expected 10 with the instruction kept", value));
    note("lookups after the resets, table not rewritten");
    lookups(lookup_pool.size());
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic run_tap();
    logic [DR_MAX-1:0] value;
    logic [3:0] captured;
    logic [31:0] identification;
    logic [1:0] config_value;
    logic [3:0] unknown_codes[6];

    cycle_limit = 45000;
    load_table();
    start_up();

    // identification and bypass
    note("IDCODE after TAP reset");
    check_idcode();
    note("BYPASS and unknown instructions");
    check_bypass(IR_BYPASS);
    unknown_codes = '{4'b0000, 4'b0010, 4'b0011, 4'b0111, 4'b1000, 4'b1110};
    foreach (unknown_codes[i])
      check_bypass(unknown_codes[i]);
    tap_instruction(IR_IDCODE);
    check_idcode();

    // scans through Pause, and an empty instruction scan that loads the captured 0001
    note("Pause states and empty scans");
    tap_paused_ir(IR_BYPASS, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("paused instruction scan captured %b, expected %b", captured, IR_CAPTURE));
    check_bypass_selected();
    tap_paused_ir(IR_IDCODE, captured);
    tap_paused_dr(identification);
    if (identification !== IDCODE_VALUE)
      fail($sformatf("paused IDCODE scan read %h, expected %h", identification, IDCODE_VALUE));
    tap_instruction(IR_BYPASS);
    tap_empty_scan(1'b1);
    check_idcode();

    // SCAN_CONFIG write and read back, test_mode kept at 0
    note("SCAN_CONFIG write and read back");
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b10, config_value);
    if (config_value[0] !== 1'b0)
      fail($sformatf("SCAN_CONFIG read %b after TAP reset, expected test_mode 0", config_value));
    scan_config(2'b00, config_value);
    if (config_value !== 2'b10)
      fail($sformatf("SCAN_CONFIG read %b, expected 10", config_value));
    scan_config(2'b10, config_value);
    if (config_value !== 2'b00)
      fail($sformatf("SCAN_CONFIG read %b, expected 00", config_value));
    tap_empty_scan(1'b0);
    scan_config(2'b10, config_value);
    if (config_value !== 2'b10)
      fail($sformatf("SCAN_CONFIG read %b after an empty scan, expected 10 kept", config_value));

    // MBIST registers at rest
    note("MBIST_CONTROL and MBIST_STATUS at rest");
    tap_instruction(IR_MBIST_CONTROL);
    tap_scan_dr('0, 1, value);
    if (value[0] !== 1'b0)
      fail($sformatf("MBIST_CONTROL captured %b, expected 0", value[0]));
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr('0, STATUS_W, value);
    if (value[STATUS_W-1:0] != 0)
      fail("MBIST_STATUS not zero after TAP reset");

    write_table();
    drain();

    // jtag_trst_n alone in mid-traffic
    note("jtag_trst_n in mid-traffic");
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b10, config_value);
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        wait_cycles(150);
        tap_reset_by_trst();
        wait_cycles(150);
        traffic_on = 1'b0;
      end
    join
    drain();
    check_idcode();
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b00, config_value);
    if (config_value[0] !== 1'b0)
      fail($sformatf("SCAN_CONFIG read %b after jtag_trst_n, expected test_mode 0", config_value));

    // Test-Logic-Reset by TMS in mid-traffic
    note("Test-Logic-Reset by TMS in mid-traffic");
    tap_instruction(IR_BYPASS);
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        wait_cycles(150);
        tap_reset_by_tms();
        wait_cycles(150);
        traffic_on = 1'b0;
      end
    join
    drain();
    check_idcode();

    // Test-Logic-Reset by TMS out of test mode
    note("test mode left by Test-Logic-Reset");
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b01, config_value);
    idle(100);
    tap_reset_by_tms();
    idle(100);
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b00, config_value);
    if (config_value[0] !== 1'b0)
      fail($sformatf("SCAN_CONFIG read %b after Test-Logic-Reset, expected test_mode 0", config_value));
    note("lookups after test mode");
    lookups(lookup_pool.size());
  endtask

  // MBIST through the TAP
  // With in_traffic set, lookups run until 40 cycles after Update-DR: the port must answer those that
  // it took before closing, after the drain, and drop the rest.
  task automatic mbist_start(input bit in_traffic);
    logic [DR_MAX-1:0] value;
    int first;
    tap_instruction(IR_MBIST_CONTROL);
    first = window_count;
    if (!in_traffic) begin
      mbist_holds_port = 1'b1;
      tap_scan_dr(DR_MAX'(1), 1, value);
    end else begin
      traffic_on = 1'b1;
      fork
        begin
          while (traffic_on) begin
            send_in_window(lookup_pool[lookup_next]);
            lookup_next = (lookup_next + 1) % lookup_pool.size();
          end
          idle(1);
        end
        begin
          tap_scan_dr(DR_MAX'(1), 1, value);
          while (cycle < tap_update_cycle + 40)
            @(negedge clk);
          traffic_on = 1'b0;
        end
      join
      mbist_holds_port = 1'b1;
    end
    if (value[0] !== 1'b0)
      fail($sformatf("MBIST_CONTROL captured %b, expected 0", value[0]));
    note("MBIST started");
    if (in_traffic) begin
      while (cycle < tap_update_cycle + 40 + LATENCY + 2)
        send(1'b0, '0, 1'b0, '0);
      check_window(first, window_count - 1, 1'b1, "lookups around the MBIST start");
    end
  endtask

  // A write of random data to word i of level 0, taking turns over its three memories. Level 0 is
  // written first after the port opens, so every cycle of the window reaches it, and no word is
  // written twice in a window of up to 768 writes.
  task automatic spare_write(input int i, output entry_t entry);
    logic [63:0] noise_word;
    int key;
    noise_word = next_noise();
    key = (i % 3 == 2 ? 512 : 0) + (i % 3 == 1 ? 256 : 0) + (i / 3) % 256;
    entry.valid = 1'b1;
    entry.data = config_request(REQ_WRITE, key, {8'h00, noise_word[55:0]});
    entry.answered = 1'b1;
    entry.response = config_response(REQ_WRITE, noise_word[55:0], 1'b0, 1'b0);
  endtask

  // Dropped lookups while MBIST runs. With end_writes set, writes to level 0 run from before the
  // earliest end until after done, and every write that the port took must read back.
  // Returns the cycles from Update-DR to the capture that saw done.
  task automatic mbist_wait(input bit read_while_running, input bit end_writes, output int run_cycles);
    logic [DR_MAX-1:0] value;
    int start;
    int first;
    int next_write;
    bit done;
    entry_t entry;

    start = tap_update_cycle;
    run_cycles = -1;
    first = window_count;
    next_write = 0;
    traffic_on = 1'b1;
    fork
      begin
        while (cycle < start + 40)
          @(negedge clk);
        while (traffic_on && cycle < start + MBIST_DRAIN + MARCH_CYCLES - 200)
          send_lookup();
        mbist_holds_port = 1'b0;
        while (end_writes && traffic_on && next_write < 768) begin
          spare_write(next_write, entry);
          send_in_window(entry);
          next_write++;
        end
        idle(1);
      end
      begin
        tap_instruction(IR_MBIST_STATUS);
        if (read_while_running) begin
          while (cycle < start + MBIST_DRAIN + 2000)
            @(negedge clk);
          tap_scan_dr('0, STATUS_W, value);
          if (value[STATUS_W-1:0] != 0)
            fail($sformatf("MBIST_STATUS not zero while running: done %b pass %b aborted %b", value[0], value[1], value[2]));
        end
        done = 1'b0;
        while (!done && cycle < start + MBIST_LIMIT) begin
          tap_scan_dr('0, 3, value);
          done = value[0];
          if (value[1] !== 1'b0 && !done)
            fail("MBIST pass set before done");
          if (value[2] !== 1'b0)
            fail("MBIST aborted set during a run");
        end
        if (!done)
          fail($sformatf("MBIST not done %0d cycles after its start", MBIST_LIMIT));
        else
          run_cycles = tap_capture_cycle - start;
        repeat (50)
          @(negedge clk);
        traffic_on = 1'b0;
      end
    join
    mbist_holds_port = 1'b0;
    note($sformatf("MBIST done seen %0d cycles after Update-DR", run_cycles));

    // read back every write that the port took
    if (end_writes) begin
      drain();
      check_window(first, window_count - 1, 1'b0, "writes around the MBIST end");
      read_window_writes(first);
    end
  endtask

  // read back every write of the window that the port took
  task automatic read_window_writes(input int first);
    for (int id = first; id < window_count; id++)
      if (window_answered[id])
        send(1'b1, config_request(REQ_READ, word_key(window_entries[id].data), '0), 1'b1,
             config_response(REQ_READ, window_entries[id].data[REQ_DATA_HI:REQ_DATA_LO], 1'b0, 1'b0));
    drain();
  endtask

  // Requests one a cycle until traffic_on falls, each of which the port may take or drop: lookups, or
  // writes to level 0
  task automatic window_traffic(input bit writes);
    entry_t entry;
    int next_write;
    next_write = 0;
    while (traffic_on) begin
      if (writes) begin
        spare_write(next_write, entry);
        next_write++;
      end else begin
        entry = lookup_pool[lookup_next];
        lookup_next = (lookup_next + 1) % lookup_pool.size();
      end
      send_in_window(entry);
    end
    idle(1);
  endtask

  // compare MBIST_STATUS with done, pass, aborted and the records
  task automatic mbist_check(input bit done, input bit pass, input bit aborted, input logic [STATUS_W-1:0] records);
    logic [DR_MAX-1:0] value;
    logic [STATUS_W-1:0] expected;
    expected = records;
    expected[0] = done;
    expected[1] = pass;
    expected[2] = aborted;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr('0, STATUS_W, value);
    if (value[2:0] !== expected[2:0])
      fail($sformatf("MBIST_STATUS done %b pass %b aborted %b, expected %b %b %b",
                     value[0], value[1], value[2], expected[0], expected[1], expected[2]));
    for (int r = 0; r < RECORDS; r++)
      if (value[3 + RECORD_W * r +: RECORD_W] !== expected[3 + RECORD_W * r +: RECORD_W])
        fail($sformatf("MBIST record %0d (slice %0d, macro %0d) read fail %b address %h, expected fail %b address %h",
                       r, r / MACROS, r % MACROS,
                       value[3 + RECORD_W * r + 8], value[3 + RECORD_W * r +: 8],
                       expected[3 + RECORD_W * r + 8], expected[3 + RECORD_W * r +: 8]));
  endtask

  function automatic logic [STATUS_W-1:0] with_record(input logic [STATUS_W-1:0] records, input int slice,
                                                       input int macro, input logic [7:0] address);
    records[3 + RECORD_W * (slice * MACROS + macro) +: RECORD_W] = {1'b1, address};
    return records;
  endfunction

  function automatic bit checkerboard(input int address, input int bit_index);
    return (address + bit_index) % 2 == 1;
  endfunction

  function automatic string slice_part(input int slice);
    return $sformatf("g_slice[%0d]", slice);
  endfunction

  function automatic string macro_part(input int macro);
    string names[3];
    names = '{"u_node0", "u_node1", "u_result"};
    return $sformatf("g_level[%0d].u_level.%s", macro / 3, names[macro % 3]);
  endfunction

  // SRAM enables of every macro in record order, counted by the SRAM model
  int unsigned enable_mark[RECORDS];

  function automatic int macro_slot(input int record);
    int slot;
    slot = mfib_fault_pkg::find_macro(slice_part(record / MACROS), macro_part(record % MACROS));
    if (slot < 0)
      fail($sformatf("no SRAM model counts the enables of record %0d", record));
    return slot;
  endfunction

  task automatic mark_enables();
    int slot;
    for (int r = 0; r < RECORDS; r++) begin
      slot = macro_slot(r);
      enable_mark[r] = slot >= 0 ? mfib_fault_pkg::enables[slot] : 0;
    end
  endtask

  // Each macro must have been enabled exactly as often as the accesses that name it since the mark
  task automatic check_enables(input int unsigned expected[RECORDS], input string what);
    int slot;
    int unsigned seen;
    int wrong;
    wrong = 0;
    for (int r = 0; r < RECORDS; r++) begin
      slot = macro_slot(r);
      seen = slot >= 0 ? mfib_fault_pkg::enables[slot] - enable_mark[r] : 0;
      if (slot >= 0 && seen != expected[r]) begin
        wrong++;
        fail($sformatf("%s: macro %0d of slice %0d enabled in %0d cycles, expected %0d", what, r % MACROS,
                       r / MACROS, seen, expected[r]));
      end
    end
    if (wrong == 0)
      note($sformatf("%s: every macro enabled as often as it was accessed", what));
  endtask

  function automatic void plant_fault(input string slice, input string macro, input int address, input int bit_index, input bit value);
    int f;
    f = mfib_fault_pkg::fault_count;
    if (f >= mfib_fault_pkg::MAX_FAULTS) begin
      fail("more faults planted than the fault package holds");
      return;
    end
    mfib_fault_pkg::fault_slice[f] = slice;
    mfib_fault_pkg::fault_macro[f] = macro;
    mfib_fault_pkg::fault_addr[f] = address;
    mfib_fault_pkg::fault_bit[f] = bit_index;
    mfib_fault_pkg::fault_value[f] = value;
    mfib_fault_pkg::fault_count = f + 1;
  endfunction

  // A core reset after a finished run clears pass and the records at once, while done crosses into TCK
  // through a synchronizer. TCK is parked in Capture-DR across the reset, so the status captured at its
  // next edge, after every stage is in reset, must read pass 0 and no record, with done 0 or still 1.
  task automatic mbist_status_at_reset();
    logic unused;
    logic [DR_MAX-1:0] value;
    int records_set;

    tap_instruction(IR_MBIST_STATUS);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tck_parked = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    while (!reset_seen || cycle < reset_edge + 8)
      @(negedge clk);
    tck_parked = 1'b0;
    tap_clock(1'b0, 1'b0, unused);
    rst_n = 1'b1;
    for (int i = 0; i < STATUS_W; i++)
      tap_clock(i == STATUS_W - 1, 1'b0, value[i]);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    while (reset_seen || cycle + 1 < open_edge)
      @(negedge clk);

    records_set = 0;
    for (int r = 0; r < RECORDS; r++)
      records_set += int'(value[3 + RECORD_W * r +: RECORD_W] != '0);
    note($sformatf("status captured in the core reset: done %b pass %b aborted %b, %0d records set",
                   value[0], value[1], value[2], records_set));
    if (value[1] !== 1'b0 || value[2] !== 1'b0 || records_set != 0)
      fail($sformatf("MBIST_STATUS in a core reset after a finished run: pass %b aborted %b and %0d records set, expected 0",
                     value[1], value[2], records_set));
    mbist_check(1'b0, 1'b0, 1'b0, '0);
  endtask

  task automatic mbist_run_good(input bit with_table);
    int run_cycles;
    mbist_start(with_table);
    mbist_wait(1'b0, with_table, run_cycles);
    $display("FIGURE mbist_cycles %0d", run_cycles);
    if (run_cycles >= 0 && run_cycles < MBIST_DRAIN + MARCH_CYCLES)
      fail($sformatf("MBIST done after %0d cycles, shorter than its drain and march of %0d", run_cycles, MBIST_DRAIN + MARCH_CYCLES));
    mbist_check(1'b1, 1'b1, 1'b0, '0);
  endtask

  task automatic run_mbist();
    int run_cycles;
    logic [STATUS_W-1:0] records;

    cycle_limit = 90000;
    load_table();
    start_up();
    write_table();
    lookups(200);
    drain();

    note("MBIST on good memories, started and ended in traffic");
    mbist_run_good(1'b1);
    write_table();
    lookups(lookup_pool.size());
    drain();

    // Three stuck-at cells in every macro. The first two, at an even address and the next one, fail
    // only on the background data, so every macro first fails in the same march element, at the even
    // address, and macros 0 and 4 of slice 2 in the same cycle. The third fails only on the inverse
    // data, last of all, so a record that kept the last failure instead of the first would show it.
    note("MBIST with faults in every macro");
    records = '0;
    for (int r = 0; r < RECORDS; r++) begin
      int slice;
      int macro;
      int first;
      int bit_index;
      slice = r / MACROS;
      macro = r % MACROS;
      first = 2 + 2 * ((r * 37) % 63);
      if (slice == 2 && (macro == 0 || macro == 4))
        first = 'h20;
      bit_index = (r * 11) % 64;
      plant_fault(slice_part(slice), macro_part(macro), first, bit_index, !checkerboard(first, bit_index));
      plant_fault(slice_part(slice), macro_part(macro), first + 1, bit_index, !checkerboard(first + 1, bit_index));
      plant_fault(slice_part(slice), macro_part(macro), first + 128, bit_index, checkerboard(first + 128, bit_index));
      records = with_record(records, slice, macro, 8'(first));
    end
    mark_enables();
    mbist_start(1'b0);
    mbist_wait(1'b1, 1'b0, run_cycles);
    check_enables('{default: MARCH_CYCLES}, "MBIST run");
    mbist_check(1'b1, 1'b0, 1'b0, records);
    mfib_fault_pkg::fault_count = 0;

    note("core reset after the run");
    mbist_status_at_reset();

    note("table rewritten after MBIST");
    write_table();
    lookups(lookup_pool.size());
  endtask

  task automatic run_mbist_abort();
    int start;

    cycle_limit = 120000;
    load_table();
    start_up();
    write_table();
    drain();

    // core reset in the march; the port must open again with no restart
    note("core reset during the march");
    mbist_start(1'b0);
    start = tap_update_cycle;
    while (cycle < start + MBIST_DRAIN + 1500)
      @(negedge clk);
    mbist_holds_port = 1'b0;
    core_reset_after_mbist(0.35, 4);
    write_table();
    lookups(200);
    drain();
    mbist_check(1'b0, 1'b0, 1'b1, '0);

    // by this second read a restarted run would have finished
    mbist_check(1'b0, 1'b0, 1'b1, '0);
    if (tap_capture_cycle < release_edge + MBIST_DRAIN + MARCH_CYCLES)
      fail("the status read came too early to show that MBIST did not restart");
    lookups(200);
    drain();

    // TAP reset clears the status
    note("jtag_trst_n clears the status");
    tap_reset_by_trst();
    mbist_check(1'b0, 1'b0, 1'b0, '0);

    // core reset in the drain, cleared by Test-Logic-Reset
    note("core reset during the drain");
    mbist_start(1'b0);
    start = tap_update_cycle;
    while (cycle < start + 40)
      @(negedge clk);
    mbist_holds_port = 1'b0;
    core_reset_after_mbist(0.80, 3);
    write_table();
    mbist_check(1'b0, 1'b0, 1'b1, '0);
    note("Test-Logic-Reset clears the status");
    tap_reset_by_tms();
    mbist_check(1'b0, 1'b0, 1'b0, '0);

    // TAP reset during the march stops the run and clears the status
    note("jtag_trst_n during the march");
    mbist_start(1'b0);
    start = tap_update_cycle;
    while (cycle < start + MBIST_DRAIN + 1500)
      @(negedge clk);
    tap_reset_by_trst();
    while (cycle < start + MBIST_DRAIN + 1600)
      @(negedge clk);
    mbist_holds_port = 1'b0;
    write_table();
    drain();
    mbist_check(1'b0, 1'b0, 1'b0, '0);
    mbist_check(1'b0, 1'b0, 1'b0, '0);

    note("lookups after the aborts");
    lookups(lookup_pool.size());
  endtask

  // IEEE 1149.1 latches Update-DR on the falling edge of TCK and disables the test logic in Test-Logic-Reset
  // by its falling edge, and jtag_trst_n acts with no edge at all, so each case below parks TCK low and
  // needs no rising edge after that event. F is the last clk edge before it.
  task automatic run_tap_edges();
    logic [DR_MAX-1:0] value;
    logic [1:0] config_value;
    logic unused;
    int fall_cycle;
    int first;
    int start;

    cycle_limit = 40000;
    load_table();
    start_up();
    write_table();
    drain();

    // MBIST start by Update-DR alone
    note("MBIST_CONTROL update, TCK parked low after the falling edge in Update-DR");
    tap_instruction(IR_MBIST_CONTROL);
    first = window_count;
    traffic_on = 1'b1;
    fork
      window_traffic(1'b0);
      begin
        tap_scan_to_update(DR_MAX'(1), 1, value);
        tck_park(fall_cycle);
        while (cycle < fall_cycle + 40)
          @(negedge clk);
        traffic_on = 1'b0;
      end
    join
    mbist_holds_port = 1'b1;
    if (value[0] !== 1'b0)
      fail($sformatf("MBIST_CONTROL captured %b, expected 0", value[0]));
    while (cycle < fall_cycle + 200)
      @(negedge clk);
    check_window(first, window_count - 1, 1'b1, "lookups across Update-DR of MBIST_CONTROL");
    check_window_edges(first, window_count - 1, 1'b1, fall_cycle, 0, 8, "lookups across Update-DR of MBIST_CONTROL");
    tck_resume();
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr('0, 3, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("MBIST_STATUS done %b pass %b aborted %b while running, expected 0 0 0", value[0], value[1], value[2]));

    // MBIST stop by Test-Logic-Reset alone, in the march
    while (cycle < fall_cycle + MBIST_DRAIN + 1000)
      @(negedge clk);
    note("Test-Logic-Reset in the march, TCK parked low after its falling edge");
    mbist_holds_port = 1'b0;
    first = window_count;
    traffic_on = 1'b1;
    fork
      window_traffic(1'b1);
      begin
        repeat (3)
          tap_clock(1'b1, 1'b0, unused);
        tck_park(fall_cycle);
        while (cycle < fall_cycle + 40)
          @(negedge clk);
        traffic_on = 1'b0;
      end
    join
    while (cycle < fall_cycle + 40 + LATENCY + 8)
      @(negedge clk);
    check_window(first, window_count - 1, 1'b0, "writes across Test-Logic-Reset in the march");
    check_window_edges(first, window_count - 1, 1'b0, fall_cycle, 0, 40, "writes across Test-Logic-Reset in the march");
    tck_resume();
    note("IDCODE and a clear status after Test-Logic-Reset");
    check_idcode();
    mbist_check(1'b0, 1'b0, 1'b0, '0);
    read_window_writes(first);

    // MBIST stop by jtag_trst_n alone, in the march
    tap_instruction(IR_MBIST_CONTROL);
    mbist_holds_port = 1'b1;
    tap_scan_dr(DR_MAX'(1), 1, value);
    start = tap_update_cycle;
    while (cycle < start + MBIST_DRAIN + 300)
      @(negedge clk);
    note("jtag_trst_n in the march, TCK parked low throughout");
    mbist_holds_port = 1'b0;
    first = window_count;
    traffic_on = 1'b1;
    fork
      window_traffic(1'b1);
      begin
        tck_park(fall_cycle);
        wait_cycles(20);
        #(0.25 * period_ns);
        fall_cycle = cycle;
        jtag_tms = 1'b1;
        jtag_trst_n = 1'b0;
        wait_cycles(10);
        jtag_trst_n = 1'b1;
        while (cycle < fall_cycle + 40)
          @(negedge clk);
        traffic_on = 1'b0;
      end
    join
    while (cycle < fall_cycle + 40 + LATENCY + 8)
      @(negedge clk);
    check_window(first, window_count - 1, 1'b0, "writes across jtag_trst_n in the march");
    check_window_edges(first, window_count - 1, 1'b0, fall_cycle, 0, 40, "writes across jtag_trst_n in the march");
    tck_resume();
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr('0, 3, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("MBIST_STATUS done %b pass %b aborted %b after jtag_trst_n, expected 0 0 0", value[0], value[1], value[2]));
    read_window_writes(first);
    note("table rewritten after the stopped runs");
    write_table();
    drain();

    // test mode left by Test-Logic-Reset alone
    note("test mode, then Test-Logic-Reset with TCK parked low after its falling edge");
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b01, config_value);
    idle(30);
    first = window_count;
    traffic_on = 1'b1;
    fork
      window_traffic(1'b0);
      begin
        repeat (3)
          tap_clock(1'b1, 1'b0, unused);
        tck_park(fall_cycle);
        while (cycle < fall_cycle + 40)
          @(negedge clk);
        traffic_on = 1'b0;
      end
    join
    while (cycle < fall_cycle + 40 + LATENCY + 8)
      @(negedge clk);
    check_window(first, window_count - 1, 1'b0, "lookups across Test-Logic-Reset in test mode");
    check_window_edges(first, window_count - 1, 1'b0, fall_cycle, 18, 40, "lookups across Test-Logic-Reset in test mode");
    tck_resume();
    note("IDCODE after Test-Logic-Reset");
    check_idcode();
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b00, config_value);
    if (config_value[0] !== 1'b0)
      fail($sformatf("SCAN_CONFIG read %b after Test-Logic-Reset, expected test_mode 0", config_value));
    note("lookups after test mode");
    lookups(lookup_pool.size());
  endtask

  // An MBIST start met by a core reset that holds every stage in reset from edge F + onset for low_cycles
  // edges, where F is the last clk edge before the falling edge of TCK in Update-DR. rst_n falls at the
  // given fraction of the clk low phase before it is first sampled.
  task automatic mbist_start_in_reset(input int onset, input int low_cycles, input real fraction);
    logic [DR_MAX-1:0] value;
    entry_t entry;
    int fall_cycle;
    int first;
    bit ended;

    tap_instruction(IR_MBIST_CONTROL);
    mbist_holds_port = 1'b1;
    first = window_count;
    fork
      tap_scan_dr(DR_MAX'(1), 1, value);
      begin
        // the falling edge comes half a TCK period after the rising edge into Update-DR
        wait (tap_state == TAP_UPDATE_DR);
        fall_cycle = cycle + int'($floor(($realtime + TCK_HALF_NS - clk_edge_ns) / period_ns));

        // rst_n first sampled low at edge F + onset - 5
        while (cycle < fall_cycle + onset - 6)
          @(negedge clk);
        #((clk_edge_ns + period_ns - $realtime) * fraction);
        rst_n = 1'b0;
        repeat (low_cycles)
          @(posedge clk);
        #(0.5 * clk_high_ns);
        rst_n = 1'b1;

        // writes from the first cycle that the port accepts after the reset
        while (reset_seen || cycle + 1 < open_edge)
          @(negedge clk);
        mbist_holds_port = 1'b0;
        for (int i = 0; i < 8; i++) begin
          spare_write(i, entry);
          send_in_window(entry);
        end
        idle(1);
      end
    join
    note($sformatf("stages in reset from edge %s to %s", edge_name("F", reset_edge + 5 - fall_cycle),
                   edge_name("F", release_edge + 4 - fall_cycle)));
    drain();

    // poll until done or aborted
    tap_instruction(IR_MBIST_STATUS);
    ended = 1'b0;
    while (!ended && cycle < fall_cycle + START_LIMIT) begin
      tap_scan_dr('0, 3, value);
      ended = value[0] === 1'b1 || value[2] === 1'b1;
    end
    if (!ended) begin
      fail($sformatf("start met by a core reset from edge %s: MBIST_STATUS done %b pass %b aborted %b for %0d cycles after Update-DR",
                     edge_name("F", reset_edge + 5 - fall_cycle), value[0], value[1], value[2], START_LIMIT));
    end else if (value[0] === 1'b1 && value[2] === 1'b1) begin
      fail("MBIST_STATUS shows done and aborted together");
    end else if (value[0] === 1'b1) begin
      note($sformatf("run completed, done seen %0d cycles after Update-DR", tap_capture_cycle - fall_cycle));
      if (value[1] !== 1'b1 || tap_capture_cycle - fall_cycle < MBIST_DRAIN + MARCH_CYCLES)
        fail($sformatf("MBIST done %0d cycles after Update-DR with pass %b, expected a complete run that passes",
                       tap_capture_cycle - fall_cycle, value[1]));
    end else begin
      note("run aborted");
      if (value[1] !== 1'b0)
        fail("MBIST_STATUS shows pass with the run aborted");
      for (int id = first; id < window_count; id++)
        if (!window_answered[id]) begin
          fail($sformatf("write sampled at edge %s after the aborted start was dropped", edge_name("m", window_edge[id] - release_edge)));
          break;
        end
      read_window_writes(first);
    end

    // clear the status for the next start
    tap_reset_by_tms();
    tap_instruction(IR_MBIST_STATUS);
    tap_scan_dr('0, 3, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("MBIST_STATUS done %b pass %b aborted %b after Test-Logic-Reset, expected 0 0 0", value[0], value[1], value[2]));
    write_table();
    lookups(100);
    drain();
  endtask

  // The stage resets step two edges at a time and last 2, 3 or 4 edges, so together they cover every edge
  // from F + 2 to F + 21, and whichever edge the sequencer sees the start at, some reset meets it.
  task automatic run_mbist_reset_start();
    int run_cycles;

    cycle_limit = 150000;
    load_table();
    start_up();
    write_table();
    lookups(200);
    drain();

    for (int i = 0; i < 9; i++) begin
      note($sformatf("MBIST start with a core reset from edge %s for %0d edges", edge_name("F", 2 + 2 * i), 2 + i % 3));
      mbist_start_in_reset(2 + 2 * i, 2 + i % 3, 0.2 + 0.3 * (i % 3));
    end

    note("MBIST run after the resets");
    mbist_start(1'b0);
    mbist_wait(1'b0, 1'b0, run_cycles);
    if (run_cycles >= 0 && run_cycles < MBIST_DRAIN + MARCH_CYCLES)
      fail($sformatf("MBIST done after %0d cycles, shorter than its drain and march of %0d", run_cycles, MBIST_DRAIN + MARCH_CYCLES));
    mbist_check(1'b1, 1'b1, 1'b0, '0);
    note("table rewritten after MBIST");
    write_table();
    lookups(lookup_pool.size());
  endtask

  task automatic core_reset_after_mbist(input real fall_phase, input int low_cycles);
    @(negedge clk);
    #(clk_low_ns + fall_phase * period_ns);
    rst_n = 1'b0;
    repeat (low_cycles)
      @(posedge clk);
    #(0.5 * clk_high_ns);
    rst_n = 1'b1;
    while (reset_seen || cycle + 1 < open_edge)
      @(negedge clk);
    note($sformatf("core reset sampled at edges %0d to %0d", reset_edge, release_edge - 1));
  endtask

  // scan_clk cycles with garbage on every input; the last rising edge stays high when hold_high is set
  task automatic shift(input int count, input int gap, input bit hold_high);
    logic [63:0] pattern;
    for (int i = 0; i < count; i++) begin
      pattern = next_noise();
      req_valid = (i != gap);
      garbage_write(req_data);
      scan_in = pattern[31:0];
      #(SCAN_HALF_NS) scan_clk = 1'b1;
      if (!(hold_high && i == count - 1))
        #(SCAN_HALF_NS) scan_clk = 1'b0;
    end
  endtask

  // scan_en falls, and the result register must take exactly the given number of clk pulses
  task automatic capture(input int pulses);
    int earlier_changes;
    #(SCAN_HALF_NS);
    earlier_changes = rsp_data_changes;
    scan_en = 1'b0;

    // scan_clk keeps running, and must not reach the registers while scan_en is low
    repeat (4) begin
      #(SCAN_HALF_NS) scan_clk = 1'b1;
      #(SCAN_HALF_NS) scan_clk = 1'b0;
    end
    if (rsp_data_changes - earlier_changes != pulses)
      fail($sformatf("rsp_data changed %0d times in a capture of %0d pulses", rsp_data_changes - earlier_changes, pulses));
  endtask

  // every register sees scan_clk, so the result register must change during a long shift
  task automatic long_shift(input int gap, input bit hold_high);
    int earlier_changes;
    @(posedge jtag_tck);
    #1.3;
    scan_en = 1'b1;
    earlier_changes = rsp_data_changes;
    shift(SHIFT_EDGES, gap, hold_high);
    if (rsp_data_changes == earlier_changes)
      fail($sformatf("rsp_data held through %0d scan_clk edges", SHIFT_EDGES));
  endtask

  task automatic run_test_exit();
    logic [1:0] config_value;
    logic unused;
    bit held_valid;
    logic [63:0] held_data;
    int exit_cycle;
    realtime exit_ns;

    cycle_limit = 120000;
    load_table();
    start_up();
    write_table();
    lookups(200);
    drain();

    // Each capture follows a shift longer than any chain, so that the registers earlier_changes the result
    // register hold new data in RTL and in the netlist alike.
    note("test mode: shifts and captures of one and two pulses");
    tap_instruction(IR_SCAN_CONFIG);
    check_port = 1'b0;
    scan_clocking = 1'b1;
    scan_config(2'b01, config_value);
    repeat (30)
      @(negedge clk);
    long_shift(-1, 1'b0);
    capture(1);
    scan_config(2'b11, config_value);
    if (config_value !== 2'b01)
      fail($sformatf("SCAN_CONFIG read %b in test mode, expected 01", config_value));
    long_shift(-1, 1'b0);
    capture(2);

    // the last shift leaves the result register idle behind valid packets, then stops with scan_clk high
    long_shift(SHIFT_EDGES - LATENCY - 1, 1'b1);
    #2.0;
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    scan_en = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    scan_in = '0;
    scan_clocking = 1'b0;
    exit_ns = $realtime;
    exit_cycle = cycle;
    held_valid = rsp_valid;
    held_data = rsp_data;
    note($sformatf("jtag_trst_n during shift, rsp_valid %b at the exit", held_valid));

    // after the exit: no new response, and rsp_valid low within the bound
    fork
      begin
        #(exit_ns + 61.0 - $realtime);
        jtag_trst_n = 1'b1;
      end
      for (int i = 0; i < 200; i++) begin
        @(negedge clk);
        if (rsp_valid === 1'b1) begin
          if (!held_valid)
            fail("rsp_valid rose after leaving test mode");
          else if (rsp_data !== held_data)
            fail($sformatf("rsp_data changed from %h to %h after leaving test mode", held_data, rsp_data));
          if (cycle > exit_cycle + EXIT_BOUND)
            fail($sformatf("rsp_valid still high %0d cycles after leaving test mode", cycle - exit_cycle));
        end else if (rsp_valid === 1'b0) begin
          held_valid = 1'b0;
        end else begin
          fail($sformatf("rsp_valid %b after leaving test mode", rsp_valid));
        end
      end
    join
    scan_clk = 1'b0;
    check_port = 1'b1;
    tap_clock(1'b0, 1'b0, unused);
    tap_instruction(IR_SCAN_CONFIG);
    scan_config(2'b00, config_value);
    if (config_value[0] !== 1'b0)
      fail($sformatf("SCAN_CONFIG read %b after jtag_trst_n, expected test_mode 0", config_value));

    // the table is untouched and traffic works
    note("table read back and looked up after test mode");
    read_table();
    lookups(lookup_pool.size());
    drain();

    // exits met by a core reset
    note("test mode left by SCAN_CONFIG = 0 in traffic, with rst_n low about the update");
    exit_reset_cases();
  endtask

  task automatic run_dr2();
    entry_t config_case[$];

    cycle_limit = 30000;
    load_table();
    load_case("config", config_case);
    start_up();
    note("MBIST leaves its patterns in every word");
    mbist_run_good(1'b0);
    note("table case over the MBIST patterns");
    play(table_case);
    drain();
    note("config case over the table");
    play(config_case);
  endtask

  // SEC-DED columns: the 7-bit numbers with two or more bits set, in increasing order
  logic [6:0] columns[56];

  task automatic make_columns();
    int found;
    found = 0;
    for (int c = 3; c < 128 && found < 56; c++)
      if ($countones(c) >= 2) begin
        columns[found] = 7'(c);
        found++;
      end
  endtask

  function automatic logic [63:0] encode(input logic [55:0] data);
    logic [63:0] word;
    word = {8'h00, data};
    for (int i = 0; i < 56; i++)
      if (data[i])
        word[62:56] = word[62:56] ^ columns[i];
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic logic [63:0] config_response(input logic [2:0] kind, input logic [55:0] data,
                                                  input bit corrected, input bit uncorrectable);
    logic [63:0] response;
    response = '0;
    response[RSP_CONFIG] = 1'b1;
    response[RSP_UNCORRECTABLE] = uncorrectable;
    response[RSP_CORRECTED] = corrected;
    response[RSP_KIND_HI:RSP_KIND_LO] = kind;
    response[RSP_DATA_HI:RSP_DATA_LO] = data;
    return response;
  endfunction

  // A coded word with the errors of pattern x, and the read response that it must give: one flipped
  // data bit (x below 56), check bit or parity bit (56 to 63), none (64), two bits (65, 66), or three
  // bits whose syndrome lies outside the code (67, 68).
  task automatic coded_word(input int x, input int level, output logic [63:0] word, output logic [63:0] response);
    logic [63:0] noise_word;
    logic [55:0] data;
    int i;
    noise_word = next_noise();
    data = noise_word[55:0];
    word = encode(data);
    i = (level * 5 + 3) % 56;
    if (x < 64) begin
      word[x] = ~word[x];
      response = config_response(REQ_READ, data, 1'b1, 1'b0);
    end else if (x == 64) begin
      response = config_response(REQ_READ, data, 1'b0, 1'b0);
    end else begin
      case (x)
        65: word = word ^ (64'd1 << i) ^ (64'd1 << ((i + 17) % 56));
        66: word = word ^ (64'd1 << i) ^ (64'd1 << (56 + level % 7));
        67: word = word ^ (64'd1 << 56) ^ (64'd1 << 62) ^ (64'd1 << 63);
        default: word = word ^ (64'd1 << 61) ^ (64'd1 << 62) ^ (64'd1 << 63);
      endcase
      response = config_response(REQ_READ, word[55:0], 1'b0, 1'b1);
    end
  endtask

  function automatic logic [55:0] node_data(input logic [14:0] internal, input logic [15:0] external,
                                            input int child, input int result, input bit empty);
    logic [55:0] data;
    data = '0;
    data[N_INTERNAL_HI:N_INTERNAL_LO] = internal;
    data[N_EXTERNAL_HI:N_EXTERNAL_LO] = external;
    data[N_CHILD_HI:N_CHILD_LO] = 9'(child);
    data[N_RESULT_HI:N_RESULT_LO] = 8'(result);
    data[N_EMPTY] = empty;
    return data;
  endfunction

  task automatic write_word(input int level, input bit memory, input int address, input logic [55:0] data);
    int key;
    key = level * 1024 + int'(memory) * 512 + address;
    send(1'b1, config_request(REQ_WRITE, key, {8'h00, data}), 1'b1, config_response(REQ_WRITE, data, 1'b0, 1'b0));
  endtask

  // For each target level, a walk of group 0 and source 0 that meets an empty node with full bitmaps
  // there. The group walk carries the /0 result of its root, so the answer is that (*,G/m) result,
  // or a miss for an empty root.
  task automatic empty_walks();
    logic [95:0] request;
    logic [63:0] response;
    int node;

    for (int target = 0; target < TRIE_LEVELS; target++) begin
      node = CHAIN_NODE + target;
      if (target == 0) begin
        write_word(0, 1'b0, 0, node_data('1, '1, 300, 150, 1'b1));
      end else begin
        write_word(0, 1'b0, target, node_data(15'd1, 16'd1, node, node, 1'b0));
        write_word(0, 1'b1, node, result_data('h1000 + target, target, node));
      end
      for (int level = 1; level < TRIE_LEVELS; level++) begin
        if (level == target)
          write_word(level, 1'b0, node, node_data('1, '1, 300, 150, 1'b1));
        else if (level < target && level == 7)
          write_word(level, 1'b0, node, node_data('0, '0, 0, 0, 1'b0));
        else if (level < target)
          write_word(level, 1'b0, node, node_data('0, 16'd1, node, 0, 1'b0));
        else if (level == target + 1 && target < 8)
          write_word(level, 1'b0, node, node_data('0, '0, 0, 0, 1'b1));
      end
    end

    for (int target = 0; target < TRIE_LEVELS; target++) begin
      request = '0;
      request[REQ_KIND_HI:REQ_KIND_LO] = REQ_LOOKUP;
      request[REQ_VRF_LO +: 8] = 8'(target);
      request[REQ_IIF_LO +: 9] = 9'(target);
      request[REQ_TAG_LO +: 12] = 12'('hE00 + target);
      if (target == 0)
        response = lookup_response('hE00, CLASS_MISS, 0);
      else
        response = lookup_response('hE00 + target, CLASS_STAR_GM, 'h1000 + target);
      send(1'b1, request, 1'b1, response);
    end
  endtask

  function automatic int ones_below(input logic [15:0] bits, input int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++)
      count += int'(bits[i]);
    return count;
  endfunction

  function automatic logic [55:0] result_data(input int index, input int interface_number, input int root);
    logic [55:0] data;
    data = '0;
    data[R_INDEX_HI:R_INDEX_LO] = 20'(index);
    data[R_RPF0_HI:R_RPF0_LO] = 9'(interface_number);
    data[R_RPF1_HI:R_RPF1_LO] = 9'(UNUSED_INTERFACE);
    data[R_RPF2_HI:R_RPF2_LO] = 9'(UNUSED_INTERFACE);
    data[R_ROOT_HI:R_ROOT_LO] = 9'(root);
    return data;
  endfunction

  function automatic logic [63:0] lookup_response(input int tag, input logic [2:0] hit_class, input int index);
    logic [63:0] response;
    response = '0;
    response[RSP_TAG_LO +: 12] = 12'(tag);
    if (hit_class != CLASS_MISS) begin
      response[RSP_RPF] = 1'b1;
      response[RSP_CLASS_LO +: 3] = hit_class;
      response[RSP_INDEX_LO +: 20] = 20'(index);
    end
    return response;
  endfunction

  function automatic int probe_index(input int level, input int variant, input int address);
    return 'h20000 + level * 256 + variant * 32 + address;
  endfunction

  function automatic int child_index(input int level, input int variant, input int child);
    return 'h40000 + level * 256 + variant * 32 + child;
  endfunction

  function automatic int carrier_index(input int level, input int variant);
    return 'h60000 + level * 256 + variant;
  endfunction

  // result addresses: probes at their own level, children's at the next level, carriers at level 0
  function automatic int probe_result(input int variant);
    return variant < 6 ? 16 * variant : 96 + 32 * (variant - 6);
  endfunction

  function automatic int child_result(input int variant, input int child);
    return CHILD_RESULT + 32 * (variant - 6) + child;
  endfunction

  function automatic int carrier_result(input int level, input int variant);
    return CARRIER_RESULT + PROBE_VARIANTS * (level - 8) + variant;
  endfunction

  // Variants 0 to 5 set the even or the odd values of one prefix length, nothing longer, and random
  // shorter bits, so that a nibble of the other values must fall through to a shorter match. Variants
  // 6 and 7 are random and complementary, with children or /32 prefixes.
  task automatic probe_bitmaps(input logic [63:0] noise_word, input int variant,
                               output logic [14:0] internal, output logic [15:0] external);
    external = '0;
    case (variant)
      0: internal = 15'b010_1010_0000_0000 | {8'h00, noise_word[6:0]};
      1: internal = 15'b101_0101_0000_0000 | {8'h00, noise_word[6:0]};
      2: internal = 15'b000_0000_0010_1000 | {12'h000, noise_word[2:0]};
      3: internal = 15'b000_0000_0101_0000 | {12'h000, noise_word[2:0]};
      4: internal = 15'b000_0000_0000_0010 | {14'h0000, noise_word[0]};
      5: internal = 15'b000_0000_0000_0100 | {14'h0000, noise_word[0]};
      6: begin
        internal = noise_word[22:8];
        external = noise_word[47:32];
      end
      default: begin
        internal = ~noise_word[22:8];
        external = ~noise_word[47:32];
      end
    endcase
  endtask

  // The answer to a probe lookup by the rules of the interface description: a /32 prefix at depth 7,
  // else the longest internal prefix, then a child's /0 prefix replaces it. With no match the group
  // walk misses and the source walk keeps the carried /0 group result.
  function automatic logic [63:0] probe_answer(input int level, input int variant, input logic [14:0] internal,
                                               input logic [15:0] external, input int nibble);
    int depth;
    int tag;
    int matched;
    logic [2:0] hit_class;
    int index;
    depth = level < 8 ? level : level - 8;
    tag = level * 128 + variant * 16 + nibble;
    hit_class = CLASS_MISS;
    index = 0;
    matched = -1;
    for (int length = 3; length >= 0 && matched < 0; length--)
      if (internal[(1 << length) - 1 + (nibble >> (4 - length))])
        matched = (1 << length) - 1 + (nibble >> (4 - length));
    if (depth == 7 && external[nibble]) begin
      hit_class = level < 8 ? CLASS_STAR_G : CLASS_S_G;
      index = probe_index(level, variant, $countones(internal) + ones_below(external, nibble));
    end else if (matched >= 0) begin
      hit_class = level < 8 ? CLASS_STAR_GM : CLASS_SN_G;
      index = probe_index(level, variant, ones_below({1'b0, internal}, matched));
    end
    if (depth < 7 && external[nibble]) begin
      hit_class = level < 8 ? CLASS_STAR_GM : CLASS_SN_G;
      index = child_index(level, variant, ones_below(external, nibble));
    end
    if (hit_class == CLASS_MISS && level >= 8) begin
      hit_class = CLASS_STAR_GM;
      index = carrier_index(level, variant);
    end
    return lookup_response(tag, hit_class, index);
  endfunction

  // For each level, probe nodes reached through a chain of nodes on nibble 0, and a lookup for each
  // of the 16 nibbles at the probe's depth.
  task automatic probe_walks();
    logic [14:0] internals[TRIE_LEVELS][PROBE_VARIANTS];
    logic [15:0] externals[TRIE_LEVELS][PROBE_VARIANTS];
    logic [63:0] noise_word;
    logic [95:0] request;
    int vrf;
    int chain;
    int depth;
    int results;

    for (int level = 1; level < TRIE_LEVELS; level++)
      write_word(level, 1'b0, EMPTY_NODE, node_data('0, '0, 0, 0, 1'b1));

    for (int level = 0; level < TRIE_LEVELS; level++) begin
      noise_word = next_noise();
      depth = level < 8 ? level : level - 8;
      for (int variant = 0; variant < PROBE_VARIANTS; variant++) begin
        probe_bitmaps(noise_word, variant, internals[level][variant], externals[level][variant]);
        vrf = PROBE_VRF + PROBE_VARIANTS * level + variant;
        chain = PROBE_CHAIN + PROBE_VARIANTS * level + variant;

        // path to the probe
        if (level > 0 && level < 8)
          write_word(0, 1'b0, vrf, node_data('0, 16'd1, chain, 0, 1'b0));
        if (level >= 8) begin
          write_word(0, 1'b0, vrf, node_data(15'd1, 16'd1, chain, carrier_result(level, variant), 1'b0));
          write_word(0, 1'b1, carrier_result(level, variant), result_data(carrier_index(level, variant), level + 1, chain));
        end
        for (int hop = 1; hop < level; hop++)
          write_word(hop, 1'b0, chain, hop == 7 ? node_data('0, '0, 0, 0, 1'b0) : node_data('0, 16'd1, chain, 0, 1'b0));

        // the probe, its results, and a child with a /0 prefix for every external bit
        write_word(level, 1'b0, level == 0 ? vrf : chain,
                   node_data(internals[level][variant], externals[level][variant],
                             variant >= 6 ? PROBE_CHILD + 16 * (variant - 6) : 0, probe_result(variant), 1'b0));
        results = $countones(internals[level][variant]) + (depth == 7 ? $countones(externals[level][variant]) : 0);
        for (int address = 0; address < results; address++)
          write_word(level, 1'b1, probe_result(variant) + address,
                     result_data(probe_index(level, variant, address), level + 1, EMPTY_NODE));
        if (depth < 7)
          for (int child = 0; child < $countones(externals[level][variant]); child++) begin
            write_word(level + 1, 1'b0, PROBE_CHILD + 16 * (variant - 6) + child, node_data(15'd1, '0, 0, child_result(variant, child), 1'b0));
            write_word(level + 1, 1'b1, child_result(variant, child), result_data(child_index(level, variant, child), level + 1, EMPTY_NODE));
          end
      end
    end

    for (int level = 0; level < TRIE_LEVELS; level++)
      for (int variant = 0; variant < PROBE_VARIANTS; variant++)
        for (int nibble = 0; nibble < 16; nibble++) begin
          depth = level < 8 ? level : level - 8;
          request = '0;
          request[REQ_KIND_HI:REQ_KIND_LO] = REQ_LOOKUP;
          request[REQ_VRF_LO +: 8] = 8'(PROBE_VRF + PROBE_VARIANTS * level + variant);
          if (level < 8)
            request[REQ_GROUP_LO + 28 - 4 * depth +: 4] = 4'(nibble);
          else
            request[REQ_SOURCE_LO + 28 - 4 * depth +: 4] = 4'(nibble);
          request[REQ_IIF_LO +: 9] = 9'(level + 1);
          request[REQ_TAG_LO +: 12] = 12'(level * 128 + variant * 16 + nibble);
          send(1'b1, request, 1'b1, probe_answer(level, variant, internals[level][variant], externals[level][variant], nibble));
        end
  endtask

  task automatic run_levels();
    read_t reads[$];
    int unsigned accesses[RECORDS];
    logic [63:0] word;
    logic [63:0] response;
    int key;

    cycle_limit = 20000;
    make_columns();
    start_up();

    // Node bank 0 is written before bank 1 at the same offsets, so that a write leaking into the other
    // bank shows on the read back. Each memory must be enabled for its own packets and for nothing else.
    note("SEC-DED outcomes in every memory of every level");
    mark_enables();
    for (int part = 0; part < 3; part++)
      for (int level = 0; level < TRIE_LEVELS; level++)
        for (int x = 0; x < CODE_PATTERNS; x++) begin
          key = level * 1024 + (part == 2 ? 512 : 0) + (part == 1 ? 256 : 0) + x;
          coded_word(x, level, word, response);
          send(1'b1, config_request(REQ_RAW_WRITE, key, word), 1'b1, config_response(REQ_RAW_WRITE, word[55:0], 1'b0, 1'b0));
          reads.push_back('{key: key, response: response});
        end
    foreach (reads[i])
      send(1'b1, config_request(REQ_READ, reads[i].key, '0), 1'b1, reads[i].response);
    drain();
    for (int r = 0; r < RECORDS; r++)
      accesses[r] = (r / MACROS) * LEVELS + (r % MACROS) / 3 < TRIE_LEVELS ? 2 * CODE_PATTERNS : 0;
    check_enables(accesses, "configuration packets alone");

    note("empty nodes with full bitmaps at every level");
    empty_walks();
    drain();

    note("prefix match, counts and child addresses at every level");
    probe_walks();
  endtask

  // scan_en outside test mode, at the entry to test mode and at its exit

  typedef enum int {SCAN_EN_LOW, SCAN_EN_HIGH, SCAN_EN_TOGGLE, SCAN_EN_RANDOM, SCAN_EN_SHARED} scan_en_pattern_t;
  typedef enum int {ENTRY_BEFORE_SCAN, ENTRY_AT_UPDATE, ENTRY_AFTER_SWITCH} test_entry_t;
  typedef enum int {EXIT_BY_CONFIG, EXIT_BY_TMS, EXIT_BY_TRST} test_exit_t;
  typedef enum int {AFTER_EXIT_HIGH, AFTER_EXIT_RANDOM, AFTER_EXIT_LOW} after_exit_t;

  localparam int PORT_CLOSED = 32'h7fff_ffff;
  localparam int ENTRY_SETTLE = 30;
  localparam int EXIT_TRAFFIC_END = 10;

  bit mixed_on = 1'b0;
  bit scan_en_driving = 1'b0;
  logic [55:0] free_data[int];
  int free_keys[$];

  // Drive scan_en and scan_in at a fraction of the clk period after a rising edge. A fraction below 0
  // picks one at random, never on an edge.
  task automatic scan_en_at(input logic level, input real fraction);
    logic [63:0] pick;
    pick = next_noise();
    @(posedge clk);
    if (fraction < 0.0)
      fraction = 0.05 + 0.9 * real'(pick[15:0]) / 65536.0;
    #(fraction * period_ns);
    scan_en = level;
    scan_in = pick[63:32];
  endtask

  // Another engine's scan. scan_en and scan_clk are shared between engines, so this one sees a shift at
  // 100 MHz and a capture while it stays in functional mode.
  task automatic shared_scan(input int shifts);
    logic [63:0] pick;
    scan_en_at(1'b1, -1.0);
    for (int i = 0; i < shifts; i++) begin
      pick = next_noise();
      scan_in = pick[31:0];
      #(SCAN_HALF_NS) scan_clk = 1'b1;
      #(SCAN_HALF_NS) scan_clk = 1'b0;
    end
    scan_en_at(1'b0, -1.0);
    repeat (12)
      @(posedge clk);
  endtask

  // one step of a scan_en pattern
  task automatic scan_en_step(input scan_en_pattern_t pattern);
    logic [63:0] pick;
    pick = next_noise();
    case (pattern)
      SCAN_EN_LOW: scan_en_at(1'b0, -1.0);
      SCAN_EN_HIGH: scan_en_at(1'b1, -1.0);
      SCAN_EN_TOGGLE: scan_en_at(~scan_en, 0.3);
      SCAN_EN_RANDOM: begin
        scan_en_at(pick[0], -1.0);
        repeat (int'(pick[4:1] & pick[8:5]))
          @(posedge clk);
      end
      default: shared_scan(40 + int'(pick[7:0] % 8'd81));
    endcase
  endtask

  task automatic scan_en_for(input scan_en_pattern_t pattern, input int cycles);
    int start;
    start = cycle;
    while (cycle < start + cycles)
      scan_en_step(pattern);
  endtask

  task automatic scan_en_while(input scan_en_pattern_t pattern);
    while (scan_en_driving)
      scan_en_step(pattern);
  endtask

  // a word that the table case leaves unwritten, so that no lookup reads it
  function automatic int free_key();
    logic [63:0] pick;
    int key;
    do begin
      pick = next_noise();
      key = int'(pick[3:0]) * 1024 + (pick[4] ? 512 + int'(pick[12:5]) : int'(pick[13:5]));
    end while (table_data.exists(key));
    return key;
  endfunction

  // One packet of a full-rate mix: lookups, rewrites of table words with their own data, coded and raw
  // writes of free words, and reads of both
  task automatic mixed_packet();
    logic [63:0] pick;
    logic [63:0] word;
    int key;
    pick = next_noise();
    word = next_noise();
    case (int'(pick % 64'd10))
      0, 1, 2, 3, 4: send_lookup();
      5, 6: begin
        key = int'(word % 64'(table_keys.size()));
        key = table_keys[key];
        send(1'b1, config_request(REQ_WRITE, key, {8'h00, table_data[key]}), 1'b1,
             config_response(REQ_WRITE, table_data[key], 1'b0, 1'b0));
      end
      7, 8: begin
        key = free_key();
        if (!free_data.exists(key))
          free_keys.push_back(key);
        free_data[key] = word[55:0];
        if (pick[32])
          send(1'b1, config_request(REQ_WRITE, key, {8'h00, word[55:0]}), 1'b1,
               config_response(REQ_WRITE, word[55:0], 1'b0, 1'b0));
        else
          send(1'b1, config_request(REQ_RAW_WRITE, key, encode(word[55:0])), 1'b1,
               config_response(REQ_RAW_WRITE, word[55:0], 1'b0, 1'b0));
      end
      default: begin
        if (pick[32] && free_keys.size() > 0) begin
          key = int'(word % 64'(free_keys.size()));
          key = free_keys[key];
          send(1'b1, config_request(REQ_READ, key, '0), 1'b1, config_response(REQ_READ, free_data[key], 1'b0, 1'b0));
        end else begin
          key = int'(word % 64'(table_keys.size()));
          key = table_keys[key];
          send(1'b1, config_request(REQ_READ, key, '0), 1'b1, config_response(REQ_READ, table_data[key], 1'b0, 1'b0));
        end
      end
    endcase
  endtask

  task automatic mixed_traffic();
    while (mixed_on)
      mixed_packet();
    idle(1);
  endtask

  task automatic read_free_words();
    note($sformatf("reading back %0d free words", free_keys.size()));
    foreach (free_keys[i])
      send(1'b1, config_request(REQ_READ, free_keys[i], '0), 1'b1,
           config_response(REQ_READ, free_data[free_keys[i]], 1'b0, 1'b0));
  endtask

  // Each macro must stay disabled from the mark on
  task automatic check_no_enables(input string what);
    int slot;
    int unsigned seen;
    int enabled;
    string first;
    enabled = 0;
    for (int r = 0; r < RECORDS; r++) begin
      slot = macro_slot(r);
      seen = slot >= 0 ? mfib_fault_pkg::enables[slot] - enable_mark[r] : 0;
      if (seen != 0) begin
        if (enabled == 0)
          first = $sformatf("macro %0d of slice %0d in %0d cycles", r % MACROS, r / MACROS, seen);
        enabled++;
      end
    end
    if (enabled != 0)
      fail($sformatf("%s: %0d macros enabled, first %s, expected none", what, enabled, first));
    else
      note($sformatf("%s: no macro enabled", what));
  endtask

  // Functional mode at full rate, with scan_en held, toggled, random and driven by another engine's scans
  task automatic scan_enable_functional();
    free_data.delete();
    free_keys.delete();
    mixed_on = 1'b1;
    fork
      mixed_traffic();
      begin
        note("functional mode, lookups and configuration packets every cycle, scan_en low");
        scan_en_for(SCAN_EN_LOW, 200);
        note("functional mode, scan_en held high for 600 cycles");
        scan_en_for(SCAN_EN_HIGH, 600);
        note("functional mode, scan_en toggling every cycle for 400 cycles");
        scan_en_for(SCAN_EN_TOGGLE, 400);
        note("functional mode, scan_en random for 1000 cycles");
        scan_en_for(SCAN_EN_RANDOM, 1000);
        note("functional mode, scan_en and scan_clk of another engine's shifts and captures for 3000 cycles");
        scan_en_for(SCAN_EN_SHARED, 3000);
        mixed_on = 1'b0;
      end
    join
    drain();

    note("table and free words read back, then lookups, scan_en random");
    scan_en_driving = 1'b1;
    fork
      scan_en_while(SCAN_EN_RANDOM);
      begin
        read_table();
        read_free_words();
        lookups(lookup_pool.size());
        drain();
        scan_en_driving = 1'b0;
      end
    join
    scan_en_at(1'b0, -1.0);
  endtask

  // Enter test mode through SCAN_CONFIG with lookups running. Edge 1 is counted from the falling edge of
  // TCK in Update-DR, the earliest update that IEEE 1149.1 allows, so a TAP that updates later only
  // lengthens the span in which responses are checked. Responses due from edge 3 on are not checked, and
  // the port takes no request until the exit.
  task automatic enter_test_mode(input test_entry_t entry, input bit two_pulses, output int first_edge);
    logic [1:0] value;
    int edge_one;
    if (entry == ENTRY_BEFORE_SCAN)
      scan_en_at(1'b1, -1.0);
    tap_instruction(IR_SCAN_CONFIG);
    fork
      scan_config({two_pulses, 1'b1}, value);
      begin
        wait (tap_state == TAP_UPDATE_DR);

        // raise scan_en two cycles before the update
        if (entry == ENTRY_AT_UPDATE) begin
          #(TCK_HALF_NS - 2.0 * period_ns);
          scan_en = 1'b1;
        end
        @(negedge jtag_tck);
        edge_one = cycle + 1;
        open_edge = PORT_CLOSED;
        drop_expected_from(edge_one + 2);
        wait (cycle >= edge_one + 2);
        check_port = 1'b0;
      end
    join
    if (value[0] !== 1'b0)
      fail($sformatf("SCAN_CONFIG read %b before test mode, expected test_mode 0", value));
    while (cycle < edge_one + ENTRY_SETTLE)
      @(negedge clk);
    mark_enables();
    if (entry == ENTRY_AFTER_SWITCH)
      scan_en_at(1'b1, -1.0);
    first_edge = edge_one;
  endtask

  // scan_clk pulses at 100 MHz with random scan_in
  task automatic test_shift(input int count);
    logic [63:0] pick;
    scan_clocking = 1'b1;
    for (int i = 0; i < count; i++) begin
      pick = next_noise();
      scan_in = pick[31:0];
      #(SCAN_HALF_NS) scan_clk = 1'b1;
      #(SCAN_HALF_NS) scan_clk = 1'b0;
    end
  endtask

  // Leave test mode with scan_clk parked low. Edge 1 is counted from the earliest change that the route
  // allows: the falling edge of TCK in Update-DR, the rising edge into Test-Logic-Reset, or the fall of
  // jtag_trst_n. The lookups stop at edge 10, well before the exit reset ends, and the TAP access
  // itself may still be running then.
  task automatic leave_test_mode(input test_exit_t route, output int first_edge);
    logic [1:0] value;
    int edge_one;
    fork
      case (route)
        EXIT_BY_CONFIG: scan_config(2'b00, value);
        EXIT_BY_TMS: tap_reset_by_tms();
        default: tap_reset_by_trst();
      endcase
      begin
        if (route == EXIT_BY_CONFIG) begin
          wait (tap_state == TAP_UPDATE_DR);
          @(negedge jtag_tck);
        end else begin
          wait (tap_state == TAP_RESET);
        end
        edge_one = cycle + 1;
        wait (cycle >= edge_one + EXIT_TRAFFIC_END - 1);
        traffic_on = 1'b0;
      end
    join
    first_edge = edge_one;
    if (route == EXIT_BY_CONFIG && value[0] !== 1'b1)
      fail($sformatf("SCAN_CONFIG read %b in test mode, expected test_mode 1", value));
  endtask

  // One visit to test mode with lookups running: entry, shifts of random data into every chain, the exit
  // with scan_en still high, then the whole table read back and every lookup repeated
  task automatic test_mode_visit(input test_entry_t entry, input test_exit_t route, input after_exit_t after,
                                 input bit with_capture);
    string entries[3];
    string routes[3];
    string afters[3];
    logic [1:0] value;
    int entry_edge;
    int exit_edge;

    entries = '{"scan_en raised before the instruction scan", "scan_en raised two cycles before the update",
                "scan_en raised after the clock controller switched"};
    routes = '{"SCAN_CONFIG = 0", "Test-Logic-Reset by TMS", "jtag_trst_n"};
    afters = '{"held high", "random from edge 40", "low from edge 30"};
    note($sformatf("test mode entered with %s, left by %s, scan_en %s after the exit", entries[entry], routes[route],
                   afters[after]));
    traffic_on = 1'b1;
    scan_en_driving = 1'b1;
    fork
      traffic();
      begin
        enter_test_mode(entry, with_capture, entry_edge);
        note($sformatf("test mode from edge %0d, %0d random shifts", entry_edge, SHIFT_EDGES));
        test_shift(SHIFT_EDGES);
        if (with_capture) begin
          note("capture of two pulses, then shifts again");
          scan_en_at(1'b0, -1.0);
          repeat (12)
            @(posedge clk);
          scan_en_at(1'b1, -1.0);
          repeat (2)
            @(posedge clk);
          test_shift(SHIFT_EDGES);
        end
        scan_clocking = 1'b0;
        note($sformatf("leaving test mode by %s, scan_en high", routes[route]));
        leave_test_mode(route, exit_edge);
        fork
          case (after)
            AFTER_EXIT_RANDOM: begin
              while (cycle < exit_edge + 40)
                @(negedge clk);
              scan_en_while(SCAN_EN_RANDOM);
            end
            AFTER_EXIT_LOW: begin
              while (cycle < exit_edge + 30)
                @(negedge clk);
              scan_en_at(1'b0, -1.0);
            end
            default: ;
          endcase
          begin
            // the exit reset has passed by the bound, and the port is checked from there on
            while (cycle < exit_edge + EXIT_BOUND)
              @(negedge clk);
            check_no_enables($sformatf("from edge %0d to %0d", entry_edge + ENTRY_SETTLE, exit_edge + EXIT_BOUND));
            open_edge = cycle + 1;
            check_port = 1'b1;
            note($sformatf("test mode left at edge %0d, port checked from edge %0d, table read back", exit_edge,
                           open_edge));
            fork
              begin
                tap_instruction(IR_SCAN_CONFIG);
                scan_config(2'b00, value);
                if (value[0] !== 1'b0)
                  fail($sformatf("SCAN_CONFIG read %b after the exit, expected test_mode 0", value));
              end
              begin
                read_table();
                lookups(lookup_pool.size());
                drain();
              end
            join
            scan_en_driving = 1'b0;
          end
        join
      end
    join
    scan_en_at(1'b0, -1.0);
  endtask

  // The exit's core reset falls at edge 19, as one from rst_n first sampled high at edge 17 would, so the
  // first request that the port takes after the exit is the one sampled at edge 22.
  localparam int EXIT_OPEN = 22;
  localparam int EXIT_RESET_CASES = 15;

  // An instruction scan ends on a rising edge of TCK, and the falling edge in Update-DR of the 2-bit
  // SCAN_CONFIG scan that follows comes 130 ns later.
  localparam real UPDATE_FALL_NS = 130.0;

  // Lookups and rewrites of table words with their own data, one a cycle. A rewrite leaves the table as it
  // was whether or not the port takes it.
  task automatic table_traffic();
    logic [63:0] pick;
    int key;
    while (traffic_on) begin
      pick = next_noise();
      if (pick[1:0] == 2'b00) begin
        key = int'(pick[63:32] % 64'(table_keys.size()));
        key = table_keys[key];
        send(1'b1, config_request(REQ_WRITE, key, {8'h00, table_data[key]}), 1'b1,
             config_response(REQ_WRITE, table_data[key], 1'b0, 1'b0));
      end else begin
        send_lookup();
      end
    end
    idle(1);
  endtask

  // fraction of the clk period from the last rising edge before the given time
  function automatic real clk_phase(input realtime when);
    real periods;
    periods = (when - clk_edge_ns) / period_ns;
    return periods - $floor(periods);
  endfunction

  // SCAN_CONFIG = 0 in traffic, with rst_n first sampled low at edge u + onset for low_cycles edges, where
  // u is the last clk edge before the falling edge of TCK in Update-DR. The registers hold requests that
  // scan_clk captured, and the exit reset must clear them whatever rst_n does. The port is checked from
  // its opening at the later of edge m + 5 and edge u + 22, and the table must read back intact. rst_n
  // falls at the given fraction of the clk low phase before it is first sampled.
  task automatic exit_in_core_reset(input int onset, input int low_cycles, input int pulses, input real fraction,
                                    input bit scan_en_low, input test_entry_t entry);
    logic [1:0] value;
    logic unused;
    int entry_edge;
    int update_edge;
    int port_edge;
    realtime update_ns;

    // Enter test mode in traffic
    traffic_on = 1'b1;
    fork
      table_traffic();
      begin
        enter_test_mode(entry, 1'b0, entry_edge);
        traffic_on = 1'b0;
      end
    join

    // Capture raw writes of random data to table words
    note($sformatf("test mode from edge %0d, %0d scan_clk pulses with writes of random data on req_data", entry_edge,
                   pulses));
    scan_clocking = 1'b1;
    shift(pulses, -1, 1'b0);
    scan_clocking = 1'b0;
    if (scan_en_low)
      scan_en_at(1'b0, -1.0);

    // Leave test mode in traffic
    traffic_on = 1'b1;
    fork
      table_traffic();
      begin
        // Keep the update clear of clk edges, since at a tie edge u is not defined
        tap_instruction(IR_SCAN_CONFIG);
        while (clk_phase($realtime + UPDATE_FALL_NS) < 0.01 || clk_phase($realtime + UPDATE_FALL_NS) > 0.99)
          tap_clock(1'b0, 1'b0, unused);

        fork
          scan_config(2'b00, value);
          begin
            wait (tap_state == TAP_UPDATE_DR);
            update_ns = $realtime + TCK_HALF_NS;
            update_edge = cycle + int'($floor((update_ns - clk_edge_ns) / period_ns));

            // Drop rst_n before edge u + onset
            while (cycle < update_edge + onset - 1)
              @(negedge clk);
            #((clk_edge_ns + period_ns - $realtime) * fraction);
            rst_n = 1'b0;
            repeat (low_cycles)
              @(posedge clk);
            #(0.5 * clk_high_ns);
            rst_n = 1'b1;

            // Open the port after both resets
            wait (!reset_seen);
            port_edge = open_edge > update_edge + EXIT_OPEN ? open_edge : update_edge + EXIT_OPEN;
            open_edge = port_edge;
          end
        join
        if (value[0] !== 1'b1)
          fail($sformatf("SCAN_CONFIG read %b in test mode, expected test_mode 1", value));
        if (clk_phase(update_ns) < 0.01 || clk_phase(update_ns) > 0.99)
          fail($sformatf("the falling edge in Update-DR at %0.3f ns lies on a clk edge", update_ns));
        note($sformatf("update %0.2f of a period after edge u = %0d, rst_n sampled low at edges %s to %s, port open from edge %s",
                       clk_phase(update_ns), update_edge, edge_name("u", reset_edge - update_edge),
                       edge_name("u", release_edge - 1 - update_edge), edge_name("u", port_edge - update_edge)));

        // Check every response from the opening on
        wait (cycle >= port_edge);
        check_port = 1'b1;
        check_no_enables($sformatf("from edge %0d of the entry to edge %s", ENTRY_SETTLE,
                                   edge_name("u", port_edge - update_edge)));
        while (cycle < port_edge + LATENCY + 20)
          @(negedge clk);
        traffic_on = 1'b0;
      end
    join
    drain();

    // Read the table back and repeat every lookup
    read_table();
    lookups(lookup_pool.size());
    drain();
  endtask

  // Onsets u - 1 to u + 2 and 2 to 4 low edges, each once, then onsets u + 6, u + 12 and u + 17 inside the
  // exit reset, after 20 to 120 scan_clk pulses, with scan_en high or taken low before the exit.
  // +exit_reset_case=N runs case N alone.
  task automatic exit_reset_cases();
    int only;
    int onset;
    int low_cycles;
    if (!$value$plusargs("exit_reset_case=%d", only))
      only = -1;
    if (only >= EXIT_RESET_CASES)
      fail($sformatf("no exit case %0d, the cases are 0 to %0d", only, EXIT_RESET_CASES - 1));
    for (int i = 0; i < EXIT_RESET_CASES; i++) begin
      if (only >= 0 && only != i)
        continue;
      if (i < 12) begin
        onset = i % 4 - 1;
        low_cycles = 2 + i / 4;
      end else begin
        onset = 6 * (i - 11) - (i == 14 ? 1 : 0);
        low_cycles = i - 10;
      end
      note($sformatf("exit case %0d: rst_n low from edge %s for %0d edges", i, edge_name("u", onset), low_cycles));
      exit_in_core_reset(onset, low_cycles, 20 + 100 * i / (EXIT_RESET_CASES - 1), 0.2 + 0.3 * (i % 3),
                         (i + i / 4) % 2 == 1, test_entry_t'(i % 3));
    end
    scan_en_at(1'b0, -1.0);
  endtask

  // MBIST through the TAP while scan_en and scan_clk follow other engines' scans
  task automatic scan_enable_mbist();
    note("MBIST with scan_en random and other engines' scans");
    scan_en_driving = 1'b1;
    fork
      while (scan_en_driving)
        scan_en_step(next_noise() % 64'd4 == 0 ? SCAN_EN_SHARED : SCAN_EN_RANDOM);
      begin
        mbist_run_good(1'b0);
        note("table rewritten and read back after MBIST, scan_en still random");
        write_table();
        read_table();
        lookups(lookup_pool.size());
        drain();
        scan_en_driving = 1'b0;
      end
    join
    scan_en_at(1'b0, -1.0);
  endtask

  // The parts run alone with +scan_enable_part=NAME, or all in turn
  task automatic run_scan_enable();
    string part;
    bit known;

    cycle_limit = 200000;
    if (!$value$plusargs("scan_enable_part=%s", part))
      part = "all";
    known = 1'b0;
    make_columns();
    load_table();
    start_up();
    write_table();
    drain();
    if (part == "functional" || part == "all") begin
      known = 1'b1;
      scan_enable_functional();
    end
    if (part == "exit_config" || part == "all") begin
      known = 1'b1;
      test_mode_visit(ENTRY_AT_UPDATE, EXIT_BY_CONFIG, AFTER_EXIT_HIGH, 1'b1);
    end
    if (part == "exit_tms" || part == "all") begin
      known = 1'b1;
      test_mode_visit(ENTRY_BEFORE_SCAN, EXIT_BY_TMS, AFTER_EXIT_RANDOM, 1'b0);
    end
    if (part == "exit_trst" || part == "all") begin
      known = 1'b1;
      test_mode_visit(ENTRY_AFTER_SWITCH, EXIT_BY_TRST, AFTER_EXIT_LOW, 1'b0);
    end
    if (part == "mbist" || part == "all") begin
      known = 1'b1;
      scan_enable_mbist();
    end
    if (!known)
      fail($sformatf("unknown part '%s' of the scan_enable run", part));
  endtask

  // run selection
  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "workload": run_workload();
      "classes": run_case("classes");
      "config": run_case("config");
      "core_reset": run_core_reset();
      "tap": run_tap();
      "mbist": run_mbist();
      "mbist_abort": run_mbist_abort();
      "test_exit": run_test_exit();
      "dr2": run_dr2();
      "levels": run_levels();
      "tap_edges": run_tap_edges();
      "mbist_reset_start": run_mbist_reset_start();
      "scan_enable": run_scan_enable();
      default: begin
        $display("BENCH FAIL: unknown run '%s'", test_name);
        stopping = 1'b1;
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
