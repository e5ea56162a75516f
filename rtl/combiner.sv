// Output accumulators, rounding and saturation to 12 bits a rail
//
// Each output has one complex 32-bit accumulator that adds, in every MAC
// cycle, the registered products of all lanes feeding that output in that
// cycle. The sums wrap modulo 2^32 just as the specification's accumulators
// do, so adding lane by lane or all at once gives the same bits. The rounding
// half is loaded with the first product, and y is taken from bits 31:12 one
// clock after the last product, while the accumulators still hold.
module combiner
  import grundy_xpic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mac_valid,
  input  logic [3:0]          mac_cycle,
  input  logic [81*LANES-1:0] lane_products,
  output logic                y_valid,
  output logic [23:0]         y1,
  output logic [23:0]         y2
);

  localparam int TAPS = taps_for(LANES);
  localparam int MAC_CYCLES = mac_cycles_for(LANES);

  // MAC cycles in which a lane's product belongs to an output. Product
  // p = c * LANES + lane is subfilter p mod 4, and subfilters 0 and 1 feed
  // output 1. A lane that feeds the output in every MAC cycle gets all ones,
  // so no cycle decode is built for it.
  function automatic logic [15:0] cycles_to(input int lane, input int out_index);
    logic [15:0] mask;
    logic [15:0] every;
    int product;
    mask = '0;
    every = '0;
    for (int cycle = 0; cycle < MAC_CYCLES; cycle++) begin
      product = cycle * LANES + lane;
      every[cycle] = 1'b1;
      mask[cycle] = product < 4 * TAPS && (product % 4) / 2 == out_index;
    end
    return (mask == every) ? '1 : mask;
  endfunction

  // Lane l's mask for output o at bits 16 * (o * LANES + l)
  function automatic logic [32*LANES-1:0] feed_table();
    logic [32*LANES-1:0] table_bits;
    for (int out_index = 0; out_index < 2; out_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        table_bits[16 * (out_index * LANES + lane) +: 16] = cycles_to(lane, out_index);
      end
    end
    return table_bits;
  endfunction

  localparam logic [32*LANES-1:0] FEEDS = feed_table();

  function automatic logic [11:0] saturate(input logic signed [19:0] shifted);
    if (shifted > 20'sd2047) begin
      return 12'h7FF;
    end
    if (shifted < -20'sd2047) begin
      return 12'h801;
    end
    return shifted[11:0];
  endfunction

  function automatic logic [31:0] product_real(input logic [80:0] products);
    return 32'(signed'(products[26:0])) - 32'(signed'(products[53:27]));
  endfunction

  function automatic logic [31:0] product_imag(input logic [80:0] products);
    return 32'(signed'(products[26:0])) + 32'(signed'(products[80:54]));
  endfunction

  // The lanes' product registers hold the MAC cycle that the delay line
  // broadcast one clock before
  logic       product_valid;
  logic [3:0] product_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_cycle <= '0;
    end else begin
      product_valid <= mac_valid;
      product_cycle <= mac_cycle;
    end
  end

  // Lane products of this MAC cycle, per output
  logic [31:0] cycle_real [2];
  logic [31:0] cycle_imag [2];

  always_comb begin
    for (int out_index = 0; out_index < 2; out_index++) begin
      cycle_real[out_index] = '0;
      cycle_imag[out_index] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (FEEDS[16 * (out_index * LANES + lane) + int'(product_cycle)]) begin
          cycle_real[out_index] = cycle_real[out_index] + product_real(lane_products[81 * lane +: 81]);
          cycle_imag[out_index] = cycle_imag[out_index] + product_imag(lane_products[81 * lane +: 81]);
        end
      end
    end
  end

  // Accumulators
  logic        first_product;
  logic [31:0] acc_real [2];
  logic [31:0] acc_imag [2];

  assign first_product = product_cycle == 4'd0;

  logic acc_clk;

  clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int out_index = 0; out_index < 2; out_index++) begin
      acc_real[out_index] <= (first_product ? 32'd2048 : acc_real[out_index]) + cycle_real[out_index];
      acc_imag[out_index] <= (first_product ? 32'd2048 : acc_imag[out_index]) + cycle_imag[out_index];
    end
  end

  // Outputs, one clock after the last product
  logic acc_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      sum_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      acc_valid <= product_valid && product_cycle == 4'(MAC_CYCLES - 1);
      sum_valid <= acc_valid;
      y_valid <= sum_valid;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    y1 <= {saturate(acc_imag[0][31:12]), saturate(acc_real[0][31:12])};
    y2 <= {saturate(acc_imag[1][31:12]), saturate(acc_real[1][31:12])};
  end

  // The accumulators are read one clock after the last product, so no
  // product of the next slot may be added before then
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    acc_valid |-> !product_valid);

endmodule
