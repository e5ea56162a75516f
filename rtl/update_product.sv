// Tap correction e * conj(x), rounded and shifted, in three register stages
module update_product (
  input  logic        clk,
  input  logic [23:0] error,
  input  logic [19:0] sample,
  input  logic [23:0] round_bit,
  input  logic [4:0]  step_shift,
  output logic [33:0] delta
);

  // Products
  logic signed [21:0] product_rr;
  logic signed [21:0] product_ii;
  logic signed [21:0] product_ir;
  logic signed [21:0] product_ri;

  always_ff @(posedge clk) begin
    product_rr <= signed'(error[11:0]) * signed'(sample[9:0]);
    product_ii <= signed'(error[23:12]) * signed'(sample[19:10]);
    product_ir <= signed'(error[23:12]) * signed'(sample[9:0]);
    product_ri <= signed'(error[11:0]) * signed'(sample[19:10]);
  end

  // Gradient plus the rounding bit
  logic signed [23:0] rounded_real;
  logic signed [23:0] rounded_imag;

  always_ff @(posedge clk) begin
    rounded_real <= 24'(product_rr) + 24'(product_ii) + signed'(round_bit);
    rounded_imag <= 24'(product_ir) - 24'(product_ri) + signed'(round_bit);
  end

  // A correction beyond 17 bits saturates the tap either way, so it is
  // clamped here to keep the lanes' subtractors narrow
  function automatic logic [16:0] clamp(input logic signed [23:0] value);
    if (value > 24'sd65535) begin
      return 17'h0FFFF;
    end
    if (value < -24'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  always_ff @(posedge clk) begin
    delta <= {clamp(rounded_imag >>> step_shift), clamp(rounded_real >>> step_shift)};
  end

endmodule
