// Self-checking top-level testbench of grundy_xpic, run by +test=NAME
`timescale 1ns / 1ps

module grundy_xpic_tb;

  localparam int LATENCY_LIMIT = 24;
  localparam real CYCLES_PER_SYMBOL_LIMIT = 12.0;
  localparam int RESET_ACT_EDGES = 3;
  localparam int STARTUP_MIN_CYCLES = 256;
  localparam int STARTUP_MAX_CYCLES = 1024;
  localparam int TX_RESUME_EDGES = 8;
  localparam int PROGRESS_WATCHDOG = 4000;
  localparam int DRAIN_CYCLES = 200;
  localparam int STEADY_SKIP = 16;
  localparam int STEADY_MIN_SYMBOLS = 64;
  localparam int WINDOW_CHECK_SYMBOLS = 271;
  localparam int WINDOW_SYMBOLS = 256;
  localparam logic [7:0] STATUS_ADDRESS = 8'h07;
  localparam logic [51:0] TERMINATOR = 52'h8000000000000;
  localparam real TX_PERIOD_NS = 8.0;
  localparam int TX_MARK_DRIVE_EDGE = 2;
  localparam int TX_MARK_SHOW_EDGE = 5;
  localparam logic [127:0] TX_MARK = 128'h7a5c_0f1e_2d3c_4b5a_6978_8796_a5b4_0000;

  // The top takes its lane count from the same define
`ifdef GRUNDY_XPIC_LANES
  localparam int BUILD_LANES = `GRUNDY_XPIC_LANES;
`else
  localparam int BUILD_LANES = 4;
`endif
  localparam string FIVE_LANE_FOLDER = "five_lane";

  typedef logic [51:0] beat_t;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b1;
  logic [47:0]  s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [47:0]  m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] tx_bus_in = '0;
  logic [127:0] tx_bus_out;
  logic [7:0]   scan_out;
  logic         scan_tx_out;

  grundy_xpic dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tx_bus_in     (tx_bus_in),
    .tx_bus_out    (tx_bus_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .scan_tx_in    (1'b0),
    .scan_tx_out   (scan_tx_out)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_folder = "";
  string case_names[$];
  int unsigned seed = 1;
  real core_period_ns = 7.1428;
  bit random_gaps = 1'b0;
  bit random_ready = 1'b0;
  bit core_reset_run = 1'b0;
  bit tx_reset_run = 1'b0;
  bit figures_run = 1'b0;
  bit config_phase_run = 1'b0;
  int tx_reset_pulses = 0;
  int beat_limit = 0;
  int mismatch_reports = 8;

  // Vectors of every case, one after another
  beat_t case_input[$];
  beat_t case_expected[$];
  int input_start[$];
  int expected_start[$];
  beat_t source_beats[$];
  beat_t expect_beats[$];
  bit settings_done = 1'b0;
  bit finished = 1'b0;

  // Random streams, each from its own seed so that a change to one kind of
  // stimulus leaves the others as they were. Verilator 5.046 lost updates
  // through an inout argument here, so the state is indexed instead.
  localparam int GAP_STREAM = 0;
  localparam int READY_STREAM = 1;
  localparam int IDLE_STREAM = 2;
  localparam int TX_STREAM = 3;
  localparam int RESET_STREAM = 4;
  logic [63:0] random_state[5];

  function automatic logic [63:0] next_random(input int stream);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    logic [63:0] value;
    value = next_random(stream);
    return int'(value[62:32] % limit);
  endfunction

  task automatic seed_streams(input int unsigned value);
    for (int stream = 0; stream < 5; stream++) begin
      random_state[stream] = {32'h9e3779b9 + stream, value ^ (32'h85ebca6b * stream)};
      repeat (8) void'(next_random(stream));
    end
  endtask

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endtask

  task automatic note(input string text);
    if (!finished) $display("%s", text);
  endtask

  // Vector files
  function automatic string load_beats(input string path, ref beat_t beats[$]);
    int fd;
    int count;
    int line_number;
    string line;
    string text;
    beat_t value;
    bit terminated;
    beats.delete();
    fd = $fopen(path, "r");
    if (fd == 0) return $sformatf("cannot open %s", path);
    terminated = 1'b0;
    line_number = 0;
    while (!terminated && $fgets(line, fd) > 0) begin
      line_number++;
      text = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != "\n" && line[i] != "\r" && line[i] != " ") text = {text, line.substr(i, i)};
      end
      if (text.len() == 0) continue;
      if (text.len() != 13) begin
        $fclose(fd);
        return $sformatf("%s line %0d is not 13 hex digits", path, line_number);
      end
      count = $sscanf(text, "%h", value);
      if (count != 1) begin
        $fclose(fd);
        return $sformatf("%s line %0d is not hex", path, line_number);
      end
      if (value == TERMINATOR) terminated = 1'b1;
      else if (value[51:50] != 2'b00) begin
        $fclose(fd);
        return $sformatf("%s line %0d has bits above tuser set", path, line_number);
      end
      else beats.push_back(value);
    end
    $fclose(fd);
    if (!terminated) return $sformatf("%s has no terminator line", path);
    if (beats.size() == 0) return $sformatf("%s holds no beats", path);
    return "";
  endfunction

  function automatic int count_symbols(ref beat_t beats[$]);
    int count;
    count = 0;
    foreach (beats[i]) begin
      if (beats[i][49:48] == 2'd0) count++;
    end
    return count;
  endfunction

  // A case is made for one lane count, given in its info.txt. A case of
  // another count is refused here rather than left to mismatch on its first
  // tap access.
  function automatic string case_lanes(input string name);
    int fd;
    int lanes;
    string line;
    string path;
    path = {case_folder, "/", name, "/info.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) return $sformatf("cannot open %s", path);
    lanes = 0;
    while ($fgets(line, fd) > 0) begin
      if (lanes == 0 && line.len() > 7 && line.substr(0, 6) == "lanes: ") void'($sscanf(line, "lanes: %d", lanes));
    end
    $fclose(fd);
    if (lanes == 0) return $sformatf("%s gives no lane count", path);
    if (lanes != BUILD_LANES) return $sformatf("%s is a case for %0d lanes, and this build has %0d", name, lanes, BUILD_LANES);
    return "";
  endfunction

  function automatic string load_case(input string name);
    string reason;
    beat_t input_beats[$];
    beat_t expected_beats[$];
    reason = case_lanes(name);
    if (reason == "") reason = load_beats({case_folder, "/", name, "/input.hex"}, input_beats);
    if (reason == "") reason = load_beats({case_folder, "/", name, "/expected.hex"}, expected_beats);
    if (reason != "") return reason;
    input_start.push_back(case_input.size());
    expected_start.push_back(case_expected.size());
    foreach (input_beats[i]) case_input.push_back(input_beats[i]);
    foreach (expected_beats[i]) case_expected.push_back(expected_beats[i]);
    return "";
  endfunction

  task automatic select_case(input int index);
    source_beats = case_input[input_start[index]:input_start[index + 1] - 1];
    expect_beats = case_expected[expected_start[index]:expected_start[index + 1] - 1];
  endtask

  // A case cut after its first beats expects the replies and symbols that
  // those beats complete, which are the first ones of expected.hex.
  function automatic string cut_case(input int beats);
    int outputs;
    bit held;
    outputs = 0;
    held = 1'b0;
    if (beats < 2) return $sformatf("+beats=%0d leaves no symbol", beats);
    source_beats = source_beats[0:beats - 1];
    foreach (source_beats[i]) begin
      if (source_beats[i][49:48] == 2'd0) begin
        if (held) outputs++;
        held = !held;
      end else if (source_beats[i][49:48] == 2'd2) begin
        outputs++;
      end
    end
    if (outputs > expect_beats.size())
      return $sformatf("%s has %0d expected beats, fewer than its first %0d input beats need", case_names[0],
                       expect_beats.size(), beats);
    expect_beats = expect_beats[0:outputs - 1];
    return "";
  endfunction

  function automatic string describe(input logic [49:0] beat);
    logic [1:0] kind;
    kind = beat[49:48];
    if (kind == 2'd0)
      return $sformatf("data y1 (%0d, %0d) y2 (%0d, %0d) [%h]",
                       $signed(beat[11:0]), $signed(beat[23:12]),
                       $signed(beat[35:24]), $signed(beat[47:36]), beat);
    if (kind == 2'd2)
      return $sformatf("reply address 0x%h data 0x%h [%h]", beat[47:40], beat[31:0], beat);
    return $sformatf("type %0d [%h]", kind, beat);
  endfunction

  // Settings and vectors
  initial begin : settings
    string reason;
    string text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("mismatches=%d", mismatch_reports));

    if (test_name == "workload") begin
      case_names = '{"workload"};
      figures_run = 1'b1;
    end else if (test_name == "decorrelation") begin
      case_names = '{"decorrelation"};
      random_gaps = 1'b1;
    end else if (test_name == "config") begin
      case_names = '{"config"};
      random_gaps = 1'b1;
      config_phase_run = 1'b1;
    end else if (test_name == "backpressure") begin
      case_names = '{"workload"};
      random_gaps = 1'b1;
      random_ready = 1'b1;
    end else if (test_name == "core_reset") begin
      case_names = '{"reset_a", "reset_b"};
      random_gaps = 1'b1;
      core_reset_run = 1'b1;
    end else if (test_name == "tx_reset") begin
      case_names = '{"workload"};
      random_gaps = 1'b1;
      tx_reset_run = 1'b1;
      tx_reset_pulses = 4;
    end else if (test_name == "restore") begin
      case_names = '{"restore"};
      random_gaps = 1'b1;
    end else if (test_name == "clipped") begin
      case_names = '{"clipped"};
      random_gaps = 1'b1;
    end else if (test_name == "lanes") begin
      case_names = '{$sformatf("lanes%0d", BUILD_LANES)};
      random_gaps = 1'b1;
      random_ready = 1'b1;
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    // A list such as +case=decorrelation+same_stream runs the cases in turn,
    // with a core reset after each one has drained.
    if ($value$plusargs("case=%s", text)) begin
      case_names.delete();
      while (text.len() > 0) begin
        int split;
        split = text.len();
        for (int i = 0; i < text.len(); i++) begin
          if (text[i] == "+" && split == text.len()) split = i;
        end
        if (split == 0) break;
        case_names.push_back(text.substr(0, split - 1));
        text = split + 1 < text.len() ? text.substr(split + 1, text.len() - 1) : "";
      end
      if (case_names.size() == 0) fail("+case= names no case");
    end
    if (core_reset_run && case_names.size() != 2) fail("the core reset test takes exactly two cases");
    if ($value$plusargs("ready=%s", text)) begin
      if (text == "random") random_ready = 1'b1;
      else if (text == "always") random_ready = 1'b0;
      else fail($sformatf("unknown ready pattern '%s'", text));
    end
    if ($value$plusargs("gaps=%s", text)) begin
      if (text == "random") random_gaps = 1'b1;
      else if (text == "none") random_gaps = 1'b0;
      else fail($sformatf("unknown gap pattern '%s'", text));
    end
    if (core_period_ns < 1.0 || core_period_ns > 100.0)
      fail($sformatf("core_clk period %f ns is out of range", core_period_ns));
    if (finished) disable settings;

    // The five-lane build reads the run cases from their own folder, and
    // the lanes test keeps its own case in the main one
    case_folder = case_root;
    if (BUILD_LANES == 5 && test_name != "lanes") case_folder = {case_root, "/", FIVE_LANE_FOLDER};

    seed_streams(seed);

    reason = "";
    foreach (case_names[index]) begin
      if (reason == "") reason = load_case(case_names[index]);
    end
    input_start.push_back(case_input.size());
    expected_start.push_back(case_expected.size());
    if (reason == "" && core_reset_run) begin
      select_case(1);
      if (source_beats[0][49:48] != 2'd2)
        reason = $sformatf("%s must open with a read, to access the block in its first ready cycle", case_names[1]);
      if (reason == "" && count_symbols(expect_beats) < WINDOW_CHECK_SYMBOLS)
        reason = $sformatf("%s has %0d symbols, too few to pass symbol %0d, where the first products leave the correlation window",
                           case_names[1], count_symbols(expect_beats), WINDOW_CHECK_SYMBOLS - 1);
    end
    if (reason == "") select_case(0);
    if (reason == "" && $value$plusargs("beats=%d", beat_limit) && beat_limit < source_beats.size())
      reason = cut_case(beat_limit);
    if (reason != "") fail(reason);
    if (finished) disable settings;

    text = case_names[0];
    for (int i = 1; i < case_names.size(); i++) text = {text, " then ", case_names[i]};
    note($sformatf("bench: test %s, case %s, seed %0d, core_clk %.4f ns", test_name, text, seed, core_period_ns));
    note($sformatf("bench: %0d lanes, cases from %s", BUILD_LANES, case_folder));
    text = random_gaps ? "random" : "none";
    note($sformatf("bench: input gaps %s", text));
    text = random_ready ? "random" : "always high";
    note($sformatf("bench: m_axis_tready %s", text));
    note($sformatf("bench: %0d input beats, %0d expected beats", case_input.size(), case_expected.size()));
    settings_done = 1'b1;
  end

  // Clocks
  initial begin
    wait (settings_done);
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(TX_PERIOD_NS / 2.0) tx_clk = ~tx_clk;
    end
  end

  // Core state as seen at the ports
  longint cycle = 0;
  bit core_in_reset = 1'b0;
  int core_reset_edges = 0;
  bit core_starting = 1'b0;
  int startup_edges = 0;
  bit core_running = 1'b0;
  longint frame_origin = 0;
  int core_resets_seen = 0;
  int epoch = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 0;

  // Source
  int source_index = 0;
  int gap_left = 0;
  bit second_sample = 1'b0;
  bit config_since_symbol = 1'b0;
  longint last_sample_cycle[$];
  bit symbol_clean[$];
  int config_phase_next = 0;
  bit config_phase_seen[12] = '{default: 1'b0};
  bit held_phase_seen[12] = '{default: 1'b0};
  int config_beats_sent = 0;

  // Sink
  int expect_index = 0;
  bit head_seen = 1'b0;
  bit was_stalled = 1'b0;
  logic [49:0] held_beat = '0;
  longint last_stall_cycle = -1;
  longint symbol_shown_cycle[$];
  int worst_latency = 0;
  int latency_symbols = 0;
  int mismatches = 0;
  string first_mismatch = "";
  int ready_hold = 0;
  bit draining = 1'b0;
  int drain_left = 0;

  // Modes of both outputs from the STATUS replies
  int symbols_received = 0;
  int status_replies = 0;
  int last_status_symbol = 0;
  bit status_gap = 1'b0;
  bit both_dd = 1'b0;
  int dd_entry_symbol = 0;

  // Transmit bus state
  logic [127:0] tx_sent[3] = '{default: '0};
  int tx_low_edges = 0;
  int tx_high_edges = 0;
  bit tx_reset_acted = 1'b0;
  bit tx_resumed = 1'b0;
  bit tx_judged = 1'b0;
  int tx_resets_done = 0;
  int tx_checked = 0;
  logic [127:0] tx_mark_word = '0;
  int tx_marks_checked = 0;

  // Receive access after a transmit reset
  bit receive_hold = 1'b0;
  bit receive_quiet = 1'b0;
  realtime tx_release_due = 0.0;
  realtime receive_release_due = 0.0;
  realtime tx_release_time = 0.0;
  realtime core_edge_time = 0.0;
  realtime core_edge_spacing = 0.0;
  longint receive_access_cycle = -1;
  int receive_accesses = 0;

  task automatic start_epoch();
    second_sample = 1'b0;
    config_since_symbol = 1'b0;
    last_sample_cycle.delete();
    symbol_clean.delete();
    symbol_shown_cycle.delete();
    head_seen = 1'b0;
    was_stalled = 1'b0;
    gap_left = 0;
    held_phase_seen = '{default: 1'b0};
    symbols_received = 0;
    status_replies = 0;
    last_status_symbol = 0;
    status_gap = 1'b0;
    both_dd = 1'b0;
  endtask

  // Reset and start-up
  task automatic reset_step();
    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edges = 0;
        core_starting = 1'b0;
        core_running = 1'b0;
      end
      core_reset_edges++;
      if (core_reset_edges > RESET_ACT_EDGES) begin
        if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b in core reset, cycle %0d", s_axis_tready, cycle));
        if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b in core reset, cycle %0d", m_axis_tvalid, cycle));
      end
      if (core_reset_edges == RESET_ACT_EDGES + 1) begin
        core_resets_seen++;
        if (core_resets_seen > 1) begin
          if (epoch + 1 >= case_names.size()) fail("core reset with no case to follow it");
          if (core_reset_run && epoch == 0) begin
            if (expect_index == 0 || expect_index >= expect_beats.size())
              fail($sformatf("core reset came outside traffic, after %0d of %0d beats", expect_index, expect_beats.size()));
          end else if (source_index != source_beats.size() || expect_index != expect_beats.size()) begin
            fail($sformatf("core reset came before %s ended, after %0d of %0d output beats", case_names[epoch],
                           expect_index, expect_beats.size()));
          end
          note($sformatf("bench: core reset at cycle %0d after %0d of %0d output beats of %s, which matched",
                   cycle, expect_index, expect_beats.size(), case_names[epoch]));
          check_held_phases();
          epoch++;
          select_case(epoch);
          source_index = 0;
          expect_index = 0;
        end
        start_epoch();
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_starting = 1'b1;
      startup_edges = 0;
    end

    if (core_starting) begin
      startup_edges++;
      if (s_axis_tready === 1'b1) begin
        if (startup_edges <= STARTUP_MIN_CYCLES)
          fail($sformatf("s_axis_tready rose %0d cycles after core reset, before start-up can have cleared the history banks", startup_edges));
        core_starting = 1'b0;
        core_running = 1'b1;
        frame_origin = cycle;
        progress_cycle = cycle;
        note($sformatf("bench: start-up ended %0d cycles after core reset, cycle %0d", startup_edges, cycle));
      end else begin
        if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b during start-up, cycle %0d", s_axis_tready, cycle));
        if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b during start-up, cycle %0d", m_axis_tvalid, cycle));
        if (startup_edges > STARTUP_MAX_CYCLES) fail($sformatf("start-up did not end within %0d cycles", STARTUP_MAX_CYCLES));
      end
    end
  endtask

  // Output stream
  task automatic show_step();
    int symbol;
    int latency;
    if (expect_beats[expect_index][49:48] != 2'd0) return;
    symbol = symbol_shown_cycle.size();
    symbol_shown_cycle.push_back(cycle);
    if (symbol >= last_sample_cycle.size()) begin
      fail($sformatf("output beat %0d shows symbol %0d before its last sample was accepted", expect_index, symbol));
      return;
    end
    // A symbol counts toward the latency figure only if no output stall
    // came between its last sample and its first cycle at the port.
    latency = int'(cycle - last_sample_cycle[symbol]);
    if (last_stall_cycle < last_sample_cycle[symbol]) begin
      latency_symbols++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("symbol %0d (output beat %0d) took %0d cycles, more than %0d", symbol, expect_index, latency, LATENCY_LIMIT));
    end
  endtask

  // STATUS bits 1:0 are the modes of the two outputs, and an output enters DD
  // only at a window end. With STATUS read at least once a window, the last
  // run of replies with both bits set begins in the window whose first symbol
  // is the first with both outputs in DD to the end of the run.
  task automatic dd_step(input logic [49:0] beat);
    if (beat[49:48] == 2'd0) begin
      symbols_received++;
      return;
    end
    if (beat[49:48] != 2'd2 || beat[47:40] != STATUS_ADDRESS) return;
    status_replies++;
    if (symbols_received - last_status_symbol > WINDOW_SYMBOLS) status_gap = 1'b1;
    last_status_symbol = symbols_received;
    if (beat[1:0] == 2'b11) begin
      if (!both_dd) dd_entry_symbol = symbols_received / WINDOW_SYMBOLS * WINDOW_SYMBOLS;
      both_dd = 1'b1;
    end else begin
      both_dd = 1'b0;
    end
  endtask

  task automatic sink_step();
    logic [49:0] beat;
    beat = {m_axis_tuser, m_axis_tdata};
    if (was_stalled && !core_in_reset) begin
      if (m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid fell without a handshake on output beat %0d, cycle %0d", expect_index, cycle));
      else if (beat !== held_beat)
        fail($sformatf("output beat %0d changed while stalled, cycle %0d: %s became %s", expect_index, cycle,
                       describe(held_beat), describe(beat)));
    end
    was_stalled = 1'b0;
    if (finished) return;

    if (m_axis_tvalid === 1'b1) begin
      if ($isunknown(beat)) fail($sformatf("output beat %0d has unknown bits, cycle %0d", expect_index, cycle));
      if (expect_index >= expect_beats.size()) begin
        fail($sformatf("unexpected output beat %0d after all %0d expected ones: %s", expect_index, expect_beats.size(), describe(beat)));
        return;
      end
      if (!head_seen) begin
        head_seen = 1'b1;
        show_step();
      end
      if (m_axis_tready) begin
        if (beat !== expect_beats[expect_index][49:0]) begin
          mismatches++;
          if (mismatches == 1)
            first_mismatch = $sformatf("output beat %0d differs", expect_index);
          note($sformatf("MISMATCH output beat %0d, cycle %0d: expected %s, got %s", expect_index, cycle,
                   describe(expect_beats[expect_index][49:0]), describe(beat)));
          if (mismatches >= mismatch_reports) fail($sformatf("%0d mismatches, first: %s", mismatches, first_mismatch));
        end
        dd_step(beat);
        expect_index++;
        head_seen = 1'b0;
        progress_cycle = cycle;
      end else begin
        was_stalled = 1'b1;
        held_beat = beat;
        last_stall_cycle = cycle;
      end
    end else if (m_axis_tvalid !== 1'b0 && (core_running || core_starting)) begin
      fail($sformatf("m_axis_tvalid is %b, cycle %0d", m_axis_tvalid, cycle));
    end
  endtask

  // Input stream
  function automatic int next_gap(input beat_t beat, input longint present_cycle);
    int draw;
    int phase;
    if (config_phase_run && beat[49:48] != 2'd0) begin
      phase = int'((present_cycle - frame_origin) % 12);
      draw = (config_phase_next - phase + 12) % 12;
      config_phase_seen[config_phase_next] = 1'b1;
      config_phase_next = (config_phase_next + 1 + random_below(GAP_STREAM, 2) * 5) % 12;
      return draw + 12 * random_below(GAP_STREAM, 2);
    end
    if (!random_gaps) return 0;
    draw = random_below(GAP_STREAM, 100);
    if (draw < 55) return 0;
    if (draw < 90) return 1 + random_below(GAP_STREAM, 6);
    if (draw < 98) return 7 + random_below(GAP_STREAM, 20);
    return 30 + random_below(GAP_STREAM, 60);
  endfunction

  task automatic accept_step(input beat_t beat);
    if (second_sample) held_phase_seen[int'((cycle - frame_origin) % 12)] = 1'b1;
    if (beat[49:48] == 2'd0) begin
      if (second_sample) begin
        last_sample_cycle.push_back(cycle);
        symbol_clean.push_back(!config_since_symbol);
        config_since_symbol = 1'b0;
      end
      second_sample = !second_sample;
    end else begin
      config_since_symbol = 1'b1;
      config_beats_sent++;
    end
  endtask

  task automatic source_step();
    bit accepted;
    logic [63:0] idle_data;
    bit in_early_reset;
    in_early_reset = (core_in_reset && core_reset_edges <= RESET_ACT_EDGES) || core_resets_seen == 0;
    accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (cycle == receive_access_cycle) begin
      if (!accepted) fail($sformatf("receive beat %0d not taken in the first core_clk cycle after transmit reset %0d ended, cycle %0d",
                                    source_index, tx_resets_done, cycle));
      else begin
        receive_accesses++;
        note($sformatf("bench: transmit reset %0d released at %.3f ns, receive beat %0d taken at %.3f ns, cycle %0d",
                       tx_resets_done, tx_release_time, source_index, $realtime, cycle));
      end
      receive_access_cycle = -1;
    end
    if (accepted) begin
      if (!in_early_reset) accept_step(source_beats[source_index]);
      source_index++;
      progress_cycle = cycle;
      if (source_index < source_beats.size()) gap_left = next_gap(source_beats[source_index], cycle + 1);
    end

    // The source is idle until the first reset and drops its beat when the
    // block is reset. The next case's first beat is then held from the
    // moment the block is certain to be in reset.
    if (in_early_reset) begin
      s_axis_tvalid <= 1'b0;
      gap_left = 0;
      return;
    end

    if (s_axis_tvalid && !accepted) return;

    // Hold for the end of a transmit reset. Ready is registered and, with the
    // source quiet and no first sample held, stays high once seen high, so the
    // beat placed on the port for the first core edge after the release is
    // taken at that edge.
    if (receive_hold && !second_sample) begin
      if (receive_release_due > 0.0 && $realtime <= receive_release_due &&
          receive_release_due < $realtime + core_edge_spacing) begin
        if (source_index >= source_beats.size()) begin
          fail($sformatf("no input beat left for the access after transmit reset %0d", tx_resets_done));
          return;
        end
        s_axis_tdata <= source_beats[source_index][47:0];
        s_axis_tuser <= source_beats[source_index][49:48];
        s_axis_tvalid <= 1'b1;
        receive_access_cycle = cycle + 1;
        receive_hold = 1'b0;
        receive_quiet = 1'b0;
        receive_release_due = 0.0;
        gap_left = 0;
        return;
      end
      if (!s_axis_tvalid && s_axis_tready === 1'b1) receive_quiet = 1'b1;
      idle_data = next_random(IDLE_STREAM);
      s_axis_tdata <= idle_data[47:0];
      s_axis_tuser <= idle_data[49:48];
      s_axis_tvalid <= 1'b0;
      return;
    end

    if (source_index < source_beats.size() && gap_left == 0) begin
      s_axis_tdata <= source_beats[source_index][47:0];
      s_axis_tuser <= source_beats[source_index][49:48];
      s_axis_tvalid <= 1'b1;
    end else begin
      if (gap_left > 0) gap_left--;
      idle_data = next_random(IDLE_STREAM);
      s_axis_tdata <= idle_data[47:0];
      s_axis_tuser <= idle_data[49:48];
      s_axis_tvalid <= 1'b0;
    end
  endtask

  task automatic ready_step();
    if (!random_ready) begin
      m_axis_tready <= 1'b1;
      return;
    end
    if (ready_hold > 0) begin
      ready_hold--;
      return;
    end
    if (m_axis_tready) begin
      m_axis_tready <= 1'b0;
      if (random_below(READY_STREAM, 2) == 0) ready_hold = 0;
      else ready_hold = random_below(READY_STREAM, 30);
    end else begin
      m_axis_tready <= 1'b1;
      ready_hold = 8 + random_below(READY_STREAM, 140);
    end
  endtask

  // Beats taken while a first sample is held must all fall in the same two
  // adjacent cycles of the 12-cycle frame.
  task automatic check_held_phases();
    int phases;
    phases = 0;
    for (int i = 0; i < 12; i++) begin
      if (held_phase_seen[i]) phases++;
    end
    if (phases > 2) fail($sformatf("beats after a first sample were taken at %0d different frame phases", phases));
    if (phases == 2) begin
      for (int i = 0; i < 12; i++) begin
        if (held_phase_seen[i] && !held_phase_seen[(i + 1) % 12] && !held_phase_seen[(i + 11) % 12])
          fail("beats after a first sample were taken at two frame phases that are not adjacent");
      end
    end
  endtask

  // Figures and end of run
  task automatic finish_run();
    real average;
    int steady;
    longint steady_cycles;
    note($sformatf("bench: latency checked on %0d symbols, worst %0d cycles", latency_symbols, worst_latency));
    if (config_phase_run) note($sformatf("bench: %0d configuration beats", config_beats_sent));
    if (tx_reset_run) note($sformatf("bench: %0d transmit resets in traffic, %0d receive beats taken in the first cycle after one",
                                     tx_resets_done, receive_accesses));
    note($sformatf("bench: transmit bus checked on %0d tx_clk cycles, %0d marked words after a transmit reset",
                   tx_checked, tx_marks_checked));

    if (figures_run) begin
      steady = 0;
      steady_cycles = 0;
      for (int s = STEADY_SKIP; s < symbol_shown_cycle.size(); s++) begin
        if (symbol_clean[s]) begin
          steady++;
          steady_cycles += symbol_shown_cycle[s] - symbol_shown_cycle[s - 1];
        end
      end
      if (steady < STEADY_MIN_SYMBOLS) fail($sformatf("only %0d steady symbols to measure", steady));
      average = real'(steady_cycles) / real'(steady);
      note($sformatf("FIGURE cycles_per_symbol %.2f", average));
      note($sformatf("FIGURE latency_cycles %0d", worst_latency));

      // No figure unless both outputs are in DD at the end
      if (status_replies == 0 || status_gap || symbols_received - last_status_symbol > WINDOW_SYMBOLS)
        note($sformatf("bench: no DD figure, STATUS read %0d times and not after every window end", status_replies));
      else if (!both_dd)
        note("bench: no DD figure, the last STATUS read shows an output outside DD");
      else
        note($sformatf("FIGURE dd_entry_symbols %0d", dd_entry_symbol));
      if (average > CYCLES_PER_SYMBOL_LIMIT)
        fail($sformatf("%.2f cycles per symbol, more than %.1f", average, CYCLES_PER_SYMBOL_LIMIT));
    end

    for (int i = 0; i < 12; i++) begin
      if (config_phase_run && config_beats_sent >= 12 && !config_phase_seen[i])
        fail($sformatf("no configuration beat was presented at frame phase %0d", i));
    end
    check_held_phases();
    if (core_reset_run && core_resets_seen < 2) fail("the core reset never came");
    if (tx_reset_run && tx_resets_done < tx_reset_pulses)
      fail($sformatf("only %0d of %0d transmit resets came in traffic", tx_resets_done, tx_reset_pulses));
    if (tx_reset_run && receive_accesses < tx_reset_pulses)
      fail($sformatf("only %0d of %0d transmit resets had a receive beat in their first cycle", receive_accesses, tx_reset_pulses));
    if (tx_marks_checked < 1 + tx_resets_done)
      fail($sformatf("only %0d of %0d transmit resets had their marked word checked", tx_marks_checked, 1 + tx_resets_done));
    if (mismatches > 0) fail($sformatf("%0d mismatches, first: %s", mismatches, first_mismatch));
    if (latency_symbols == 0) fail("no symbol left without an output stall in front of it, so latency went unchecked");

    if (!finished) begin
      finished = 1'b1;
      $display("bench: %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic watchdog_step();
    if (cycle_limit == 0) cycle_limit = 64 * longint'(case_input.size() + case_expected.size()) + 20000 * case_names.size();
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run passed %0d cycles, with %0d of %0d input beats taken and %0d of %0d output beats seen",
                     cycle_limit, source_index, source_beats.size(), expect_index, expect_beats.size()));
    if (core_running && !draining && cycle - progress_cycle > PROGRESS_WATCHDOG)
      fail($sformatf("watchdog: no transfer for %0d cycles, with %0d of %0d input beats taken and %0d of %0d output beats seen",
                     PROGRESS_WATCHDOG, source_index, source_beats.size(), expect_index, expect_beats.size()));
  endtask

  always @(posedge core_clk) begin
    cycle++;
    core_edge_spacing = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (!finished) reset_step();
    if (!finished && core_resets_seen > 0) sink_step();
    if (!finished) source_step();
    if (!finished) ready_step();
    if (!finished) watchdog_step();
    if (!finished && !draining && core_running && epoch == case_names.size() - 1 &&
        source_index == source_beats.size() && expect_index == expect_beats.size()) begin
      draining = 1'b1;
      drain_left = DRAIN_CYCLES;
    end
    if (!finished && draining) begin
      if (drain_left == 0) finish_run();
      else drain_left--;
    end
  end

  // Core resets. Each reset is a pulse from high, so that the synchronized
  // reset falls even where a two-state simulator starts it at zero, and the
  // registers behind clock gates are cleared by their asynchronous reset.
  initial begin
    real offset;
    int reset_point;
    core_rst_n = 1'b1;
    wait (settings_done);
    repeat (8) @(posedge core_clk);
    #(core_period_ns / 4.0) core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #(core_period_ns / 3.0) core_rst_n = 1'b1;

    // The core reset test cuts its first case in traffic. Every other case
    // drains before the reset that starts the next one, so a beat sent after
    // the last expected one still fails.
    for (int next = 1; next < case_names.size(); next++) begin
      if (core_reset_run) begin
        reset_point = source_beats.size() * (30 + random_below(RESET_STREAM, 41)) / 100;
        wait (core_running && source_index >= reset_point && expect_index > 0);
      end else begin
        wait (core_running && source_index == source_beats.size() && expect_index == expect_beats.size());
        repeat (DRAIN_CYCLES) @(posedge core_clk);
      end
      @(posedge core_clk);
      offset = core_period_ns * real'(1 + random_below(RESET_STREAM, 98)) / 100.0;
      #(offset) core_rst_n = 1'b0;
      repeat (8 + random_below(RESET_STREAM, 16)) @(posedge core_clk);
      offset = core_period_ns * real'(1 + random_below(RESET_STREAM, 98)) / 100.0;
      #(offset) core_rst_n = 1'b1;
      wait (epoch == next);
    end
  end

  // Transmit bus. The synchronizer releases the bus pipe at the second tx_clk
  // edge with the pin high (high edge 2), so the words sampled at high edges
  // 1 and 2 are dropped and tx_bus_out stays zero through high edge 4. The
  // word driven after the release shows at high edge 5, and it is a marked
  // word rather than a random one.
  always @(posedge tx_clk) begin
    logic [127:0] observed;
    logic [127:0] expected;
    logic [127:0] next_word;
    observed = tx_bus_out;
    expected = tx_sent[2];

    if (!finished) begin
      if (tx_rst_n !== 1'b1) begin
        if (tx_low_edges == 0) tx_high_edges = 0;
        tx_low_edges++;
        if (tx_low_edges > RESET_ACT_EDGES) begin
          tx_reset_acted = 1'b1;
          tx_judged = 1'b1;
          tx_resumed = 1'b0;
          if (observed !== '0) fail($sformatf("tx_bus_out is %h in transmit reset", observed));
        end else if (tx_judged && observed !== '0 && observed !== expected) begin
          fail($sformatf("tx_bus_out is %h as transmit reset asserts, neither zero nor the input %h", observed, expected));
        end
        tx_checked++;
      end else begin
        tx_low_edges = 0;
        tx_high_edges++;
        if (tx_reset_acted && tx_high_edges == TX_MARK_DRIVE_EDGE && tx_release_due > 0.0) begin
          if ($realtime - tx_release_due > 0.001 || tx_release_due - $realtime > 0.001)
            fail($sformatf("transmit reset released at %.3f ns, not at %.3f ns as the bench placed its receive beat",
                           $realtime, tx_release_due));
          tx_release_due = 0.0;
          tx_release_time = $realtime;
        end
        if (tx_judged) begin
          tx_checked++;
          if (!tx_resumed && tx_reset_acted && tx_high_edges < TX_MARK_SHOW_EDGE) begin
            if (observed !== '0)
              fail($sformatf("tx_bus_out is %h in tx_clk cycle %0d after transmit reset, not zero", observed, tx_high_edges));
          end else if (!tx_resumed && tx_reset_acted && tx_high_edges == TX_MARK_SHOW_EDGE) begin
            if (observed !== tx_mark_word)
              fail($sformatf("tx_bus_out is %h two tx_clk cycles after the marked word %h, driven in the first cycle after the release",
                             observed, tx_mark_word));
            tx_marks_checked++;
            tx_resumed = 1'b1;
            tx_reset_acted = 1'b0;
          end else if (!tx_resumed) begin
            if (observed === expected && observed !== '0) begin
              tx_resumed = 1'b1;
              tx_reset_acted = 1'b0;
            end else if (observed !== '0) begin
              fail($sformatf("tx_bus_out is %h after transmit reset, neither zero nor the input %h", observed, expected));
            end else if (tx_high_edges > TX_RESUME_EDGES) begin
              fail($sformatf("tx_bus_out still zero %0d tx_clk cycles after transmit reset", tx_high_edges));
            end
          end else if (observed !== expected) begin
            fail($sformatf("tx_bus_out is %h, expected the input of two cycles before, %h", observed, expected));
          end
        end
      end
    end

    next_word = {next_random(TX_STREAM), next_random(TX_STREAM)};
    if (!finished && tx_rst_n === 1'b1 && tx_reset_acted && tx_high_edges == TX_MARK_DRIVE_EDGE) begin
      tx_mark_word = TX_MARK | 128'(tx_resets_done);
      next_word = tx_mark_word;
    end
    tx_sent[2] = tx_sent[1];
    tx_sent[1] = tx_sent[0];
    tx_sent[0] = next_word;
    tx_bus_in <= next_word;
  end

  // Transmit resets
  initial begin
    real offset;
    tx_rst_n = 1'b1;
    wait (settings_done);
    repeat (8) @(posedge tx_clk);
    #1.3 tx_rst_n = 1'b0;
    repeat (10) @(posedge tx_clk);
    #2.9 tx_rst_n = 1'b1;

    if (tx_reset_run) begin
      for (int pulse = 0; pulse < tx_reset_pulses; pulse++) begin
        wait (core_running && source_index >= source_beats.size() * (pulse + 1) / (tx_reset_pulses + 1));
        @(posedge tx_clk);
        offset = TX_PERIOD_NS * real'(1 + random_below(RESET_STREAM, 98)) / 100.0;
        #(offset) tx_rst_n = 1'b0;
        repeat (4 + random_below(RESET_STREAM, 12)) @(posedge tx_clk);

        // Hold the receive source until ready is up, then release between
        // two tx_clk edges. The synchronizer lets go two edges after the
        // edge before the pin rises.
        receive_hold = 1'b1;
        wait (receive_quiet);
        @(posedge tx_clk);
        tx_release_due = $realtime + 2.0 * TX_PERIOD_NS;
        receive_release_due = tx_release_due;
        offset = TX_PERIOD_NS * real'(1 + random_below(RESET_STREAM, 98)) / 100.0;
        #(offset) tx_rst_n = 1'b1;
        tx_resets_done++;
      end
    end
  end

endmodule
