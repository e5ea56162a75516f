// Four real products of a complex pair, each registered
module correlation_multiplier #(
  parameter int A_BITS = 12,
  parameter int B_BITS = 16
) (
  input  logic                             clk,
  input  logic signed [A_BITS-1:0]         a_re,
  input  logic signed [A_BITS-1:0]         a_im,
  input  logic signed [B_BITS-1:0]         b_re,
  input  logic signed [B_BITS-1:0]         b_im,
  output logic signed [A_BITS+B_BITS-1:0]  re_re,
  output logic signed [A_BITS+B_BITS-1:0]  im_im,
  output logic signed [A_BITS+B_BITS-1:0]  re_im,
  output logic signed [A_BITS+B_BITS-1:0]  im_re
);

  always_ff @(posedge clk) begin
    re_re <= a_re * b_re;
    im_im <= a_im * b_im;
    re_im <= a_re * b_im;
    im_re <= a_im * b_re;
  end

endmodule
