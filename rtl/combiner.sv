// Lane sums to the two outputs, rounded and saturated to 12 bits a rail
module combiner
  import grundy_xpic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                acc_valid,
  input  logic [64*LANES-1:0] lane_acc1,
  input  logic [64*LANES-1:0] lane_acc2,
  output logic                y_valid,
  output logic [23:0]         y1,
  output logic [23:0]         y2
);

  // Sum of one rail over the lanes with the rounding half added, kept from bit 12
  function automatic logic [31:12] rail_sum(input logic [64*LANES-1:0] acc, input int rail);
    logic [31:0] sum;
    sum = 32'd2048;
    for (int lane = 0; lane < LANES; lane++) begin
      sum = sum + acc[64 * lane + 32 * rail +: 32];
    end
    return sum[31:12];
  endfunction

  function automatic logic [11:0] saturate(input logic signed [19:0] shifted);
    if (shifted > 20'sd2047) begin
      return 12'h7FF;
    end
    if (shifted < -20'sd2047) begin
      return 12'h801;
    end
    return shifted[11:0];
  endfunction

  logic        sum_valid;
  logic [31:12] sum1_real;
  logic [31:12] sum1_imag;
  logic [31:12] sum2_real;
  logic [31:12] sum2_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      sum_valid <= acc_valid;
      y_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      sum1_real <= rail_sum(lane_acc1, 0);
      sum1_imag <= rail_sum(lane_acc1, 1);
      sum2_real <= rail_sum(lane_acc2, 0);
      sum2_imag <= rail_sum(lane_acc2, 1);
    end
    if (sum_valid) begin
      y1 <= {saturate(sum1_imag), saturate(sum1_real)};
      y2 <= {saturate(sum2_imag), saturate(sum2_real)};
    end
  end

endmodule
