// Core reset pulses of three, two and one clock edges on a stalled output beat
`timescale 1ns / 1ps

module reset_pulse_tb;

  localparam real CORE_PERIOD_NS = 7.1428;
  localparam real TX_PERIOD_NS = 8.0;
  localparam real PIN_LEAD_NS = 0.64;
  localparam real PIN_TRAIL_NS = 4.64;
  localparam int FLOW_CYCLES = 240;
  localparam int STALL_CYCLES = 6;
  localparam int STARTUP_MIN_CYCLES = 256;
  localparam int STARTUP_MAX_CYCLES = 1024;
  localparam int CYCLE_LIMIT = 20000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic [47:0]  s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [47:0]  m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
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
    .tx_bus_in     (128'h0),
    .tx_bus_out    (tx_bus_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .scan_tx_in    (1'b0),
    .scan_tx_out   (scan_tx_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(TX_PERIOD_NS / 2.0) tx_clk = ~tx_clk;

  // Waveform
  string vcd_path;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_path)) begin
      $dumpfile(vcd_path);
      $dumpvars(1, reset_pulse_tb);
      $dumpvars(1, reset_pulse_tb.dut);
      $dumpvars(1, reset_pulse_tb.dut.u_core_reset);
      $dumpvars(1, reset_pulse_tb.dut.u_stream_out);
      $dumpvars(1, reset_pulse_tb.dut.u_slot_control);
    end
  end

  // Port samples, half a period after each rising edge
  int cycle = 0;
  int errors = 0;
  int beats_out = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) beats_out++;
    if (cycle > CYCLE_LIMIT) begin
      $display("RESET PULSE FAIL: no end after %0d cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  task automatic fail(input string reason);
    errors++;
    $display("RESET PULSE FAIL: %s", reason);
  endtask

  // Source of data beats, sent while ready is high
  bit feeding = 1'b0;
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) s_axis_tvalid <= 1'b0;
    if (feeding && !(s_axis_tvalid && !s_axis_tready)) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      s_axis_tdata <= {8'h00, random_state[39:0]};
      s_axis_tuser <= 2'd0;
      s_axis_tvalid <= 1'b1;
    end
  end

  task automatic wait_startup(input string after);
    int edges;
    edges = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      edges++;
      if (edges > STARTUP_MAX_CYCLES) begin
        fail($sformatf("start-up after %s did not end within %0d cycles", after, STARTUP_MAX_CYCLES));
        return;
      end
    end
    if (edges <= STARTUP_MIN_CYCLES) fail($sformatf("s_axis_tready rose %0d cycles after %s", edges, after));
    $display("RESET PULSE start-up after %s ended at cycle %0d", after, cycle);
  endtask

  // One pulse. The pin falls PIN_LEAD_NS ahead of a rising edge and rises
  // PIN_TRAIL_NS after the last edge it covers, so it covers exactly `edges`
  // edges. The synchronized reset takes hold at the second edge after the
  // fall, and the stalled beat must stay on the port up to that edge.
  task automatic pulse(input int edges);
    logic [47:0] held_data;
    logic [1:0] held_user;
    int first_edge;
    string name;
    name = edges == 1 ? "a pulse over 1 edge" : $sformatf("a pulse over %0d edges", edges);

    feeding = 1'b1;
    m_axis_tready = 1'b1;
    repeat (FLOW_CYCLES) @(negedge core_clk);
    m_axis_tready = 1'b0;
    while (m_axis_tvalid !== 1'b1) @(negedge core_clk);
    feeding = 1'b0;
    repeat (STALL_CYCLES) @(negedge core_clk);
    held_data = m_axis_tdata;
    held_user = m_axis_tuser;

    @(posedge core_clk);
    #(CORE_PERIOD_NS - PIN_LEAD_NS) core_rst_n = 1'b0;
    first_edge = cycle + 1;
    $display("RESET PULSE %s: pin low before cycle %0d, beat %0h of type %0d stalled", name, first_edge, held_data,
             held_user);
    fork
      begin
        repeat (edges) @(posedge core_clk);
        #(PIN_TRAIL_NS) core_rst_n = 1'b1;
      end
      begin
        @(negedge core_clk);
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tuser !== held_user)
          fail($sformatf("%s: the stalled beat left at the first edge, ahead of the synchronized reset", name));
        @(negedge core_clk);
        if (m_axis_tvalid !== 1'b0) fail($sformatf("%s: m_axis_tvalid still high at the second edge", name));
        if (s_axis_tready !== 1'b0) fail($sformatf("%s: s_axis_tready high at the second edge", name));
      end
    join
    wait_startup(name);
  endtask

  initial begin
    #(TX_PERIOD_NS * 2.3) tx_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    #(CORE_PERIOD_NS / 3.0) core_rst_n = 1'b1;
    wait_startup("the first reset");

    pulse(3);
    pulse(2);
    pulse(1);

    feeding = 1'b1;
    repeat (100) @(negedge core_clk);
    feeding = 1'b0;
    m_axis_tready = 1'b1;
    repeat (200) @(negedge core_clk);
    if (beats_out == 0) fail("no output beat after the last pulse");
    $display("RESET PULSE %0d output beats after the last pulse, cycle %0d", beats_out, cycle);
    if (errors == 0) $display("RESET PULSE PASS");
    $finish;
  end

endmodule
