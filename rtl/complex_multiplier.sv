// Complex product a * b from three real products, each registered
module complex_multiplier #(
  parameter int A_BITS = 12,
  parameter int B_BITS = 16,
  parameter int OUT_BITS = 28
) (
  input  logic                       clk,
  input  logic signed [A_BITS-1:0]   a_re,
  input  logic signed [A_BITS-1:0]   a_im,
  input  logic signed [B_BITS-1:0]   b_re,
  input  logic signed [B_BITS-1:0]   b_im,
  output logic signed [OUT_BITS-1:0] re,
  output logic signed [OUT_BITS-1:0] im
);

  // re = b_re (a_re + a_im) - a_im (b_re + b_im)
  // im = b_re (a_re + a_im) - a_re (b_re - b_im)
  logic signed [A_BITS:0]     a_sum;
  logic signed [B_BITS:0]     b_sum;
  logic signed [B_BITS:0]     b_difference;
  logic signed [OUT_BITS-1:0] shared;
  logic signed [OUT_BITS-1:0] real_part;
  logic signed [OUT_BITS-1:0] imag_part;

  assign a_sum = (A_BITS+1)'(a_re) + (A_BITS+1)'(a_im);
  assign b_sum = (B_BITS+1)'(b_re) + (B_BITS+1)'(b_im);
  assign b_difference = (B_BITS+1)'(b_re) - (B_BITS+1)'(b_im);

  always_ff @(posedge clk) begin
    shared <= b_re * a_sum;
    real_part <= a_im * b_sum;
    imag_part <= a_re * b_difference;
  end

  assign re = shared - real_part;
  assign im = shared - imag_part;

endmodule
