// Two register stages of the transmit bus on tx_clk
module tx_bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tx_bus_in,
  output logic [127:0] tx_bus_out
);

  logic [127:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      tx_bus_out <= '0;
    end else begin
      stage1 <= tx_bus_in;
      tx_bus_out <= stage1;
    end
  end

endmodule
