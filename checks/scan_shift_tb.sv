// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam int CHAINS = 9;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam int COMPARED_BITS = 64;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         tx_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [CHAINS-1:0] scan_inputs = '0;
  logic [7:0]   scan_out;
  logic         scan_tx_out;
  logic         s_axis_tready;
  logic [47:0]  m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic [127:0] tx_bus_out;

  grundy_xpic dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .tx_bus_in     (128'd0),
    .tx_bus_out    (tx_bus_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_inputs[7:0]),
    .scan_out      (scan_out),
    .scan_tx_in    (scan_inputs[8]),
    .scan_tx_out   (scan_tx_out)
  );

  wire [CHAINS-1:0] scan_outputs = {scan_tx_out, scan_out};

  function automatic string chain_name(int chain);
    return chain == 8 ? "scan_tx_in -> scan_tx_out" : $sformatf("scan_in[%0d] -> scan_out[%0d]", chain, chain);
  endfunction

  function automatic string length_text(int chain);
    return LENGTH[chain] < 0 ? "broken in the netlist" : $sformatf("length %0d", LENGTH[chain]);
  endfunction

  int cycles;
  logic [CHAINS-1:0] shifted_in[];
  logic [CHAINS-1:0] seen_out[];

  // Both clocks shift together at 25 MHz; the domains never meet on a chain
  initial begin
    int longest;
    longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    cycles = longest + COMPARED_BITS + 8;
    shifted_in = new[cycles];
    seen_out = new[cycles];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_inputs[chain] = $urandom_range(1, 0);
      end
      shifted_in[cycle] = scan_inputs;
      #(HALF_PERIOD_NS / 2);
      seen_out[cycle] = scan_outputs;
      #(HALF_PERIOD_NS / 2);
      core_clk = 1'b1;
      tx_clk = 1'b1;
      #HALF_PERIOD_NS;
      core_clk = 1'b0;
      tx_clk = 1'b0;
    end

    judge();
    $finish;
  end

  // Output before shift edge c+1 must equal the input of edge c+1-L
  function automatic bit delay_fits(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ INVERT[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic judge();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen;
      seen = -1;
      for (int delay = 0; delay <= cycles - COMPARED_BITS; delay++) begin
        if (delay_fits(chain, delay)) begin
          seen = delay;
          break;
        end
      end
      if (LENGTH[chain] >= 0 && seen == LENGTH[chain]) begin
        $display("CHAIN %0d %s: length %0d, shifted through in %0d clocks", chain, chain_name(chain),
                 LENGTH[chain], seen);
      end else begin
        failures++;
        if (seen < 0) begin
          $display("CHAIN %0d %s: %s, the pattern never arrives", chain, chain_name(chain), length_text(chain));
        end else begin
          $display("CHAIN %0d %s: %s, the pattern arrives after %0d clocks", chain, chain_name(chain),
                   length_text(chain), seen);
        end
      end
    end
    if (failures == 0) begin
      $display("SHIFT PASS: %0d chains, %0d clocks", CHAINS, cycles);
    end else begin
      $display("SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
  endtask

  initial begin
    #(1.0e6);
    $display("SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
