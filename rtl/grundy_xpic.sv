module grundy_xpic #(
  parameter int LANES = 4
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  // Receive stream
  input  logic [47:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Output stream
  output logic [47:0]  m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Transmit bus
  input  logic [127:0] tx_bus_in,
  output logic [127:0] tx_bus_out,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_tx_in,
  output logic         scan_tx_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;
  assign scan_tx_out = 1'b0;

endmodule
