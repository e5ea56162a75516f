// Four-state reset check: control outputs known from reset through start-up and traffic
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 7.1428;
  localparam real TX_PERIOD_NS = 8.0;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACT_EDGES = 3;
  localparam int STARTUP_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int REPORTS = 10;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic [47:0]  s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [47:0]  m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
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
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_tx_in    (1'b0),
    .scan_tx_out   (scan_tx_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(TX_PERIOD_NS / 2) tx_clk = ~tx_clk;

  // Phase of the core, for the reports
  string phase = "reset";
  bit core_checked = 1'b0;
  bit tx_checked = 1'b0;
  int unknowns = 0;
  int core_checks = 0;
  int tx_checks = 0;

  task automatic report(string name, string domain);
    unknowns++;
    if (unknowns <= REPORTS) begin
      $display("UNKNOWN %s at %0.1f ns, %s %s", name, $realtime, domain, phase);
    end
  endtask

  // Outputs are sampled mid-cycle, away from both edges
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_checks++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", "core");
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", "core");
      if ($isunknown(m_axis_tuser)) report("m_axis_tuser", "core");
      if ($isunknown(scan_out)) report("scan_out", "core");
    end
  end

  always @(negedge tx_clk) begin
    if (tx_checked) begin
      tx_checks++;
      if ($isunknown(tx_bus_out)) report("tx_bus_out", "transmit");
      if ($isunknown(scan_tx_out)) report("scan_tx_out", "transmit");
    end
  end

  // Both synchronizers need edges to assert their resets
  initial begin
    repeat (RESET_ACT_EDGES) @(posedge tx_clk);
    #1;
    tx_checked = 1'b1;
    repeat (RESET_CYCLES) @(posedge tx_clk);
    tx_rst_n <= 1'b1;
  end

  // Sample beats, each held until taken; the handshake is judged mid-cycle
  initial begin
    int beat;
    int accepted;
    bit taken;
    repeat (RESET_ACT_EDGES) @(posedge core_clk);
    #1;
    core_checked = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    phase = "start-up";
    repeat (STARTUP_CYCLES) @(posedge core_clk);
    phase = "traffic";
    beat = 0;
    accepted = 0;
    taken = 1'b0;
    repeat (TRAFFIC_CYCLES) begin
      @(negedge core_clk);
      if (taken || !s_axis_tvalid) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser = 2'd0;
        s_axis_tdata = {8'd0, 10'(beat * 37 + 5), 10'(beat * 91 + 3), 10'(-beat * 53), 10'(beat * 17 + 400)};
        beat++;
      end
      taken = s_axis_tvalid && s_axis_tready === 1'b1;
      accepted += taken;
    end
    s_axis_tvalid <= 1'b0;
    repeat (20) @(posedge core_clk);

    if (core_checks == 0 || tx_checks == 0) begin
      $display("RESET CHECK FAIL: nothing was checked");
    end else if (unknowns == 0) begin
      $display("RESET CHECK PASS: %0d core and %0d transmit cycles, %0d beats accepted", core_checks, tx_checks,
               accepted);
    end else begin
      $display("RESET CHECK FAIL: %0d unknown outputs in %0d core and %0d transmit cycles", unknowns, core_checks,
               tx_checks);
    end
    $finish;
  end

endmodule
