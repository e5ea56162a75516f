// Two versions of grundy_xpic on one stimulus, compared at every clock edge
`timescale 1ns / 1ps

module side_by_side_tb;

`ifdef COMPARE_LANES
  localparam int LANES = `COMPARE_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int SRAMS = LANES + 3;
  localparam int RESET_CYCLES = 12;
  localparam int DRAIN_CYCLES = 400;
  localparam int STALL_LIMIT = 20000;
  localparam logic [51:0] TERMINATOR = 52'h8000000000000;

  typedef logic [51:0] beat_t;

  // Pins of one SRAM macro, widened to the larger of the two
  typedef struct packed {
    logic        enable;
    logic        write;
    logic        read;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [63:0] mask;
    logic [63:0] read_data;
  } sram_pins_t;

  // Outputs of the block, packed so that one compare covers them all
  typedef struct packed {
    logic         s_axis_tready;
    logic [47:0]  m_axis_tdata;
    logic [1:0]   m_axis_tuser;
    logic         m_axis_tvalid;
    logic [127:0] tx_bus_out;
    logic [7:0]   scan_out;
    logic         scan_tx_out;
  } outputs_t;

  // Shared inputs
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b1;
  logic [47:0]  s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         m_axis_tready = 1'b0;
  logic [127:0] tx_bus_in = '0;

  outputs_t old_out;
  outputs_t new_out;

  grundy_xpic_old #(.LANES(LANES)) old_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (old_out.s_axis_tready),
    .m_axis_tdata  (old_out.m_axis_tdata),
    .m_axis_tuser  (old_out.m_axis_tuser),
    .m_axis_tvalid (old_out.m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tx_bus_in     (tx_bus_in),
    .tx_bus_out    (old_out.tx_bus_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (old_out.scan_out),
    .scan_tx_in    (1'b0),
    .scan_tx_out   (old_out.scan_tx_out)
  );

  grundy_xpic_new #(.LANES(LANES)) new_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (new_out.s_axis_tready),
    .m_axis_tdata  (new_out.m_axis_tdata),
    .m_axis_tuser  (new_out.m_axis_tuser),
    .m_axis_tvalid (new_out.m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tx_bus_in     (tx_bus_in),
    .tx_bus_out    (new_out.tx_bus_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (new_out.scan_out),
    .scan_tx_in    (1'b0),
    .scan_tx_out   (new_out.scan_tx_out)
  );

  // SRAM macro pins
  sram_pins_t old_sram[SRAMS];
  sram_pins_t new_sram[SRAMS];
  string sram_name[SRAMS];

`define MACRO_PINS(path) {path.A_MEN, path.A_WEN, path.A_REN, 8'(path.A_ADDR), 64'(path.A_DIN), 64'(path.A_BM), \
    64'(path.A_DOUT)}

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_bank
    assign old_sram[lane] = `MACRO_PINS(old_dut.gen_lane[lane].u_mac_lane.u_bank.u_macro);
    assign new_sram[lane] = `MACRO_PINS(new_dut.gen_lane[lane].u_mac_lane.u_bank.u_macro);
    initial sram_name[lane] = $sformatf("gen_lane[%0d].u_mac_lane.u_bank", lane);
  end

  assign old_sram[LANES] = `MACRO_PINS(old_dut.u_decorrelator.u_history1.u_macro);
  assign new_sram[LANES] = `MACRO_PINS(new_dut.u_decorrelator.u_history1.u_macro);
  assign old_sram[LANES + 1] = `MACRO_PINS(old_dut.u_decorrelator.u_history2.u_macro);
  assign new_sram[LANES + 1] = `MACRO_PINS(new_dut.u_decorrelator.u_history2.u_macro);
  assign old_sram[LANES + 2] = `MACRO_PINS(old_dut.u_decorrelator.u_correlation_bank.u_macro);
  assign new_sram[LANES + 2] = `MACRO_PINS(new_dut.u_decorrelator.u_correlation_bank.u_macro);

  initial begin
    sram_name[LANES] = "u_decorrelator.u_history1";
    sram_name[LANES + 1] = "u_decorrelator.u_history2";
    sram_name[LANES + 2] = "u_decorrelator.u_correlation_bank";
  end

`undef MACRO_PINS

  // Run settings
  string run_name = "run";
  string beats_path = "";
  int unsigned seed = 1;
  real core_period_ns = 7.1428;
  real tx_period_ns = 8.0;
  real tx_phase_ns = 1.7;
  bit random_gaps = 1'b0;
  bit random_ready = 1'b0;
  int core_resets = 0;
  int tx_resets = 0;
  longint sram_from = 0;
  beat_t beats[$];
  bit settings_done = 1'b0;
  bit finished = 1'b0;

  // Random streams, one per kind of stimulus, so that a change to one kind
  // leaves the others as they were
  localparam int GAP_STREAM = 0;
  localparam int READY_STREAM = 1;
  localparam int IDLE_STREAM = 2;
  localparam int TX_STREAM = 3;
  localparam int CORE_RESET_STREAM = 4;
  localparam int TX_RESET_STREAM = 5;
  logic [63:0] random_state[6];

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

  // Verdicts
  longint core_cycles = 0;
  longint tx_cycles = 0;
  int beats_in = 0;
  int beats_out = 0;

  task automatic finish_run(input string verdict, input string reason);
    if (finished) return;
    finished = 1'b1;
    $display("COMPARE CYCLES core %0d tx %0d", core_cycles, tx_cycles);
    $display("COMPARE BEATS input %0d of %0d, output %0d", beats_in, beats.size(), beats_out);
    if (reason == "") $display("COMPARE %s", verdict);
    else $display("COMPARE %s %s", verdict, reason);
    $finish;
  endtask

  // Beat file, one beat of 13 hex digits a line up to the terminator
  function automatic string load_beats(input string path);
    int fd;
    int line_number;
    string line;
    string text;
    beat_t value;
    bit terminated;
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
      if (text.len() != 13 || $sscanf(text, "%h", value) != 1) begin
        $fclose(fd);
        return $sformatf("%s line %0d is not 13 hex digits", path, line_number);
      end
      if (value == TERMINATOR) terminated = 1'b1;
      else beats.push_back(value);
    end
    $fclose(fd);
    if (!terminated) return $sformatf("%s has no terminator line", path);
    if (beats.size() == 0) return $sformatf("%s holds no beats", path);
    return "";
  endfunction

  initial begin : settings
    string reason;
    string text;
    string gaps_text;
    string ready_text;
    void'($value$plusargs("name=%s", run_name));
    void'($value$plusargs("beats=%s", beats_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_resets=%d", core_resets));
    void'($value$plusargs("tx_resets=%d", tx_resets));
    void'($value$plusargs("sram_from=%d", sram_from));
    if ($value$plusargs("gaps=%s", text)) random_gaps = text == "random";
    if ($value$plusargs("ready=%s", text)) random_ready = text == "random";

    for (int stream = 0; stream < 6; stream++) begin
      random_state[stream] = {32'h6a09e667 + stream, seed ^ (32'hbb67ae85 * (stream + 1))};
      repeat (8) void'(next_random(stream));
    end

    // Every run starts the transmit clock at a phase of its own
    tx_phase_ns = 0.1 * real'(1 + random_below(TX_STREAM, 79));

    reason = beats_path == "" ? "no +beats= file" : load_beats(beats_path);
    if (reason != "") finish_run("ERROR", reason);
    if (finished) disable settings;
    gaps_text = random_gaps ? "random" : "none";
    ready_text = random_ready ? "random" : "always high";
    $display("COMPARE RUN %s: %0d beats from %s, seed %0d, gaps %s, ready %s, %0d core and %0d transmit resets in traffic",
             run_name, beats.size(), beats_path, seed, gaps_text, ready_text, core_resets, tx_resets);
    settings_done = 1'b1;
  end

  // Clocks
  initial begin
    wait (settings_done);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (settings_done);
    #(tx_phase_ns);
    forever #(tx_period_ns / 2.0) tx_clk = ~tx_clk;
  end

  // Comparison. Both sample points lie half a period after the rising edge,
  // so flops, the SRAM models' read data and the clock gates have settled.
  string mismatch = "";

  task automatic report(input string signal, input logic [127:0] old_value, input logic [127:0] new_value);
    if (mismatch != "") return;
    mismatch = $sformatf("%s at core cycle %0d, tx cycle %0d: old 'h%0h, new 'h%0h", signal, core_cycles, tx_cycles,
                         old_value, new_value);
  endtask

  task automatic compare_outputs();
    if (old_out === new_out) return;
    if (old_out.s_axis_tready !== new_out.s_axis_tready) report("s_axis_tready", old_out.s_axis_tready, new_out.s_axis_tready);
    if (old_out.m_axis_tdata !== new_out.m_axis_tdata) report("m_axis_tdata", old_out.m_axis_tdata, new_out.m_axis_tdata);
    if (old_out.m_axis_tuser !== new_out.m_axis_tuser) report("m_axis_tuser", old_out.m_axis_tuser, new_out.m_axis_tuser);
    if (old_out.m_axis_tvalid !== new_out.m_axis_tvalid) report("m_axis_tvalid", old_out.m_axis_tvalid, new_out.m_axis_tvalid);
    if (old_out.tx_bus_out !== new_out.tx_bus_out) report("tx_bus_out", old_out.tx_bus_out, new_out.tx_bus_out);
    if (old_out.scan_out !== new_out.scan_out) report("scan_out", old_out.scan_out, new_out.scan_out);
    if (old_out.scan_tx_out !== new_out.scan_tx_out) report("scan_tx_out", old_out.scan_tx_out, new_out.scan_tx_out);
  endtask

  task automatic compare_sram(input int index);
    sram_pins_t a;
    sram_pins_t b;
    a = old_sram[index];
    b = new_sram[index];
    if (a === b) return;
    if (a.enable !== b.enable) report({sram_name[index], " A_MEN"}, a.enable, b.enable);
    if (a.write !== b.write) report({sram_name[index], " A_WEN"}, a.write, b.write);
    if (a.read !== b.read) report({sram_name[index], " A_REN"}, a.read, b.read);
    if (a.address !== b.address) report({sram_name[index], " A_ADDR"}, a.address, b.address);
    if (a.write_data !== b.write_data) report({sram_name[index], " A_DIN"}, a.write_data, b.write_data);
    if (a.mask !== b.mask) report({sram_name[index], " A_BM"}, a.mask, b.mask);
    if (a.read_data !== b.read_data) report({sram_name[index], " A_DOUT"}, a.read_data, b.read_data);
  endtask

  task automatic compare_all();
    compare_outputs();
    if (core_cycles >= sram_from)
      for (int index = 0; index < SRAMS; index++) compare_sram(index);
    if (mismatch != "") begin
      $display("COMPARE MISMATCH %s", mismatch);
      finish_run("FAIL", "");
    end
  endtask

  always @(negedge core_clk) begin
    if (!finished) begin
      core_cycles++;
      compare_all();
    end
  end

  always @(negedge tx_clk) begin
    if (!finished && settings_done) begin
      tx_cycles++;
      compare_all();
    end
  end

  // Input stream. Beats are taken on the old version's ready, and the new
  // version's ready is compared like any other output.
  bit started = 1'b0;
  bit draining = 1'b0;
  int drain_left = DRAIN_CYCLES;
  int source_index = 0;
  int gap_left = 0;
  longint last_transfer = 0;
  int ready_hold = 0;

  function automatic int next_gap();
    int draw;
    if (!random_gaps) return 0;
    draw = random_below(GAP_STREAM, 100);
    if (draw < 55) return 0;
    if (draw < 90) return 1 + random_below(GAP_STREAM, 6);
    if (draw < 98) return 7 + random_below(GAP_STREAM, 20);
    return 30 + random_below(GAP_STREAM, 60);
  endfunction

  task automatic source_step();
    bit accepted;
    logic [63:0] idle_data;
    accepted = s_axis_tvalid && old_out.s_axis_tready === 1'b1;
    if (accepted) begin
      source_index++;
      beats_in++;
      last_transfer = core_cycles;
      gap_left = next_gap();
    end
    if (!started || (s_axis_tvalid && !accepted)) return;
    if (source_index < beats.size() && gap_left == 0) begin
      s_axis_tdata <= beats[source_index][47:0];
      s_axis_tuser <= beats[source_index][49:48];
      s_axis_tvalid <= 1'b1;
    end else begin
      if (gap_left > 0) gap_left--;
      idle_data = next_random(IDLE_STREAM);
      s_axis_tdata <= idle_data[47:0];
      s_axis_tuser <= idle_data[49:48];
      s_axis_tvalid <= 1'b0;
    end
  endtask

  // Output ready, forced high while the run drains
  task automatic ready_step();
    if (old_out.m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_out++;
      last_transfer = core_cycles;
    end
    if (!random_ready || draining) begin
      m_axis_tready <= 1'b1;
    end else if (ready_hold > 0) begin
      ready_hold--;
    end else if (m_axis_tready) begin
      m_axis_tready <= 1'b0;
      ready_hold = random_below(READY_STREAM, 2) == 0 ? 0 : random_below(READY_STREAM, 30);
    end else begin
      m_axis_tready <= 1'b1;
      ready_hold = 8 + random_below(READY_STREAM, 140);
    end
  endtask

  always @(posedge core_clk) begin
    if (!finished) begin
      source_step();
      ready_step();
      if (started && !draining && source_index == beats.size()) draining = 1'b1;
      if (draining) begin
        if (drain_left == 0) begin
          if (beats_out == 0) finish_run("ERROR", "no output beat in the whole run");
          else finish_run("PASS", "");
        end
        drain_left--;
      end
      if (started && core_cycles - last_transfer > STALL_LIMIT)
        finish_run("ERROR", $sformatf("no transfer for %0d cycles, with %0d of %0d beats taken", STALL_LIMIT,
                                      source_index, beats.size()));
    end
  end

  // Transmit bus, a new random word every cycle
  always @(posedge tx_clk) begin
    tx_bus_in <= {next_random(TX_STREAM), next_random(TX_STREAM)};
  end

  // Core resets. The first one falls from high before the first clock edge,
  // so that a two-state simulator sees an edge and a four-state one never
  // runs the reset synchronizer out of reset over unknown state. The others
  // fall at random beats and random points of the cycle, and a beat held at
  // the time stays on the port.
  initial begin
    real offset;
    int point;
    wait (settings_done);
    #(core_period_ns / 4.0) core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 3.0) core_rst_n = 1'b1;
    started = 1'b1;
    last_transfer = core_cycles;

    for (int pulse = 0; pulse < core_resets; pulse++) begin
      point = beats.size() * (10 + (80 * pulse + random_below(CORE_RESET_STREAM, 80)) / core_resets) / 100;
      wait (source_index >= point);
      @(posedge core_clk);
      offset = core_period_ns * real'(1 + random_below(CORE_RESET_STREAM, 98)) / 100.0;
      #(offset) core_rst_n = 1'b0;
      repeat (1 + random_below(CORE_RESET_STREAM, 24)) @(posedge core_clk);
      offset = core_period_ns * real'(1 + random_below(CORE_RESET_STREAM, 98)) / 100.0;
      #(offset) core_rst_n = 1'b1;
      last_transfer = core_cycles;
    end
  end

  // Transmit resets
  initial begin
    real offset;
    int point;
    wait (settings_done);
    #1.3 tx_rst_n = 1'b0;
    repeat (10) @(posedge tx_clk);
    #2.9 tx_rst_n = 1'b1;

    for (int pulse = 0; pulse < tx_resets; pulse++) begin
      point = beats.size() * (5 + (90 * pulse + random_below(TX_RESET_STREAM, 90)) / tx_resets) / 100;
      wait (source_index >= point);
      @(posedge tx_clk);
      offset = tx_period_ns * real'(1 + random_below(TX_RESET_STREAM, 98)) / 100.0;
      #(offset) tx_rst_n = 1'b0;
      repeat (1 + random_below(TX_RESET_STREAM, 12)) @(posedge tx_clk);
      offset = tx_period_ns * real'(1 + random_below(TX_RESET_STREAM, 98)) / 100.0;
      #(offset) tx_rst_n = 1'b1;
    end
  end

endmodule
