// Tap correction e * conj(x), rounded and shifted, in two register stages, or
// three with SAMPLE_STAGE, which registers the sample first
//
// The products, their sums and the rounding bit are formed in one stage, so
// each rail is a single sum of two products that synthesis builds as one
// adder tree. The three-product form that shares c(a+b) came out larger here
// because that product would be built into both trees.
module update_product #(
  parameter bit SAMPLE_STAGE = 1'b0
) (
  input  logic        clk,
  input  logic [23:0] error,
  input  logic [19:0] sample,
  input  logic [23:0] round_bit,
  input  logic [4:0]  step_shift,
  output logic [33:0] delta
);

  logic [19:0] product_sample;

  if (SAMPLE_STAGE) begin : gen_sample_stage
    always_ff @(posedge clk) begin
      product_sample <= sample;
    end
  end else begin : gen_sample_direct
    assign product_sample = sample;
  end

  logic signed [11:0] error_real;
  logic signed [11:0] error_imag;
  logic signed [9:0]  sample_real;
  logic signed [9:0]  sample_imag;

  assign error_real = error[11:0];
  assign error_imag = error[23:12];
  assign sample_real = product_sample[9:0];
  assign sample_imag = product_sample[19:10];

  // Gradient plus the rounding bit
  logic signed [23:0] rounded_real;
  logic signed [23:0] rounded_imag;

  always_ff @(posedge clk) begin
    rounded_real <= 24'(error_real * sample_real) + 24'(error_imag * sample_imag) + signed'(round_bit);
    rounded_imag <= 24'(error_imag * sample_real) - 24'(error_real * sample_imag) + signed'(round_bit);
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
