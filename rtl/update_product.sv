// Tap correction e * conj(x), rounded and shifted, in three register stages
//
// With e = a + jb and x = c + jd, the gradient ac + bd + j(bc - ad) is formed
// from three real products that share c(a+b). Both sample sums fit 11 bits
// even for a rail of -512, so no sample rail has to be negated.
module update_product (
  input  logic        clk,
  input  logic [23:0] error,
  input  logic [19:0] sample,
  input  logic [23:0] round_bit,
  input  logic [4:0]  step_shift,
  output logic [33:0] delta
);

  logic signed [11:0] error_real;
  logic signed [11:0] error_imag;
  logic signed [9:0]  sample_real;
  logic signed [9:0]  sample_imag;

  assign error_real = error[11:0];
  assign error_imag = error[23:12];
  assign sample_real = sample[9:0];
  assign sample_imag = sample[19:10];

  // Operand sums
  logic signed [12:0] error_sum;
  logic signed [10:0] sample_sum;
  logic signed [10:0] sample_difference;

  assign error_sum = 13'(error_real) + 13'(error_imag);
  assign sample_sum = 11'(sample_real) + 11'(sample_imag);
  assign sample_difference = 11'(sample_imag) - 11'(sample_real);

  // Products
  logic signed [22:0] product_shared;
  logic signed [21:0] product_real;
  logic signed [22:0] product_imag;

  always_ff @(posedge clk) begin
    product_shared <= 23'(sample_real) * 23'(error_sum);
    product_real <= 22'(error_imag) * 22'(sample_difference);
    product_imag <= 23'(error_real) * 23'(sample_sum);
  end

  // Gradient plus the rounding bit
  logic signed [23:0] rounded_real;
  logic signed [23:0] rounded_imag;

  always_ff @(posedge clk) begin
    rounded_real <= 24'(product_shared) + 24'(product_real) + signed'(round_bit);
    rounded_imag <= 24'(product_shared) - 24'(product_imag) + signed'(round_bit);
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
