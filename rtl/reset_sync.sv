// Reset synchronizer: asserts and releases on a clock edge; test_mode hands the pin straight to the flops
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign sync_reset_n = test_mode ? reset_n : stage2;

endmodule
