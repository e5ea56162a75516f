// The error unit forms the total error of both outputs for every symbol and
// keeps their windowed slicer error and mode. One pipeline of four stages takes
// output 1 in the cycle after y_valid and output 2 in the cycle after that, and
// leaves each mode error in a register until the decorrelator sends that
// output's penalty. The window sums, mode switches, RESTART and the snapshot
// start follow the convergence rules, and the symbol count sets the windows.
module error_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        startup,

  // Output symbols
  input  logic        y_valid,
  input  logic [23:0] y1,
  input  logic [23:0] y2,

  // Register fields and commands
  input  logic [15:0] modulus,
  input  logic [19:0] conv_threshold,
  input  logic [19:0] loss_threshold,
  input  logic        restart_req,

  // Decorrelator
  input  logic        penalty_valid,
  input  logic        penalty_output,
  input  logic [23:0] penalty,
  input  logic        correlation_done,
  output logic [7:0]  symbol_position,

  // Errors to the tap update
  output logic        err_valid,
  output logic [23:0] err1,
  output logic [23:0] err2,
  output logic        err_cma1,
  output logic        err_cma2,
  output logic        snapshot_start,
  output logic        symbol_done,

  // Status
  output logic [1:0]  mode_dd,
  output logic [19:0] window_error1,
  output logic [19:0] window_error2
);

  function automatic logic signed [11:0] sat12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'sd2047;
    end else if (value < -18'sd2047) begin
      return -12'sd2047;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic signed [11:0] slicer_error(input logic signed [11:0] rail);
    logic signed [4:0] level;
    logic signed [11:0] point;
    level = rail[11:7];
    if (level > 5'sd7) begin
      level = 5'sd7;
    end else if (level < -5'sd8) begin
      level = -5'sd8;
    end
    point = {level[3], level[3:0], 7'd64};
    // Within 1088 of the input, so no saturation is needed
    return rail - point;
  endfunction

  function automatic logic [11:0] magnitude(input logic signed [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  // Input capture
  logic [23:0] y1_hold;
  logic [23:0] y2_hold;
  logic        window_end;

  always_ff @(posedge clk) begin
    if (y_valid) begin
      y1_hold <= y1;
      y2_hold <= y2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_end <= 1'b0;
    end else if (y_valid) begin
      window_end <= symbol_position == 8'd255;
    end
  end

  // Issue of output 1, then output 2
  logic issue_valid;
  logic issue_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_output <= 1'b0;
    end else begin
      issue_valid <= y_valid | (issue_valid & ~issue_output);
      issue_output <= ~y_valid;
    end
  end

  // Symbol count, one clock after y_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_position <= '0;
    end else if (startup) begin
      symbol_position <= '0;
    end else if (issue_valid & ~issue_output) begin
      symbol_position <= symbol_position + 8'd1;
    end
  end

  // Stage 1: square and slicer
  logic signed [11:0] issue_re;
  logic signed [11:0] issue_im;

  assign issue_re = issue_output ? y2_hold[11:0] : y1_hold[11:0];
  assign issue_im = issue_output ? y2_hold[23:12] : y1_hold[23:12];

  logic               power_valid;
  logic               power_output;
  logic        [14:0] power_re;
  logic        [14:0] power_im;
  logic signed [11:0] power_y_re;
  logic signed [11:0] power_y_im;
  logic signed [11:0] power_dd_re;
  logic signed [11:0] power_dd_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_output <= 1'b0;
    end else begin
      power_valid <= issue_valid;
      power_output <= issue_output;
    end
  end

  always_ff @(posedge clk) begin
    power_re <= 15'(24'(issue_re * issue_re) >> 8);
    power_im <= 15'(24'(issue_im * issue_im) >> 8);
    power_y_re <= issue_re;
    power_y_im <= issue_im;
    power_dd_re <= slicer_error(issue_re);
    power_dd_im <= slicer_error(issue_im);
  end

  // Stage 2: distance from the modulus and slicer magnitude
  logic               distance_valid;
  logic               distance_output;
  logic signed [17:0] distance_re;
  logic signed [17:0] distance_im;
  logic signed [11:0] distance_y_re;
  logic signed [11:0] distance_y_im;
  logic signed [11:0] distance_dd_re;
  logic signed [11:0] distance_dd_im;
  logic        [12:0] distance_slicer_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      distance_output <= 1'b0;
    end else begin
      distance_valid <= power_valid;
      distance_output <= power_output;
    end
  end

  always_ff @(posedge clk) begin
    distance_re <= $signed({3'd0, power_re}) - $signed({2'd0, modulus});
    distance_im <= $signed({3'd0, power_im}) - $signed({2'd0, modulus});
    distance_y_re <= power_y_re;
    distance_y_im <= power_y_im;
    distance_dd_re <= power_dd_re;
    distance_dd_im <= power_dd_im;
    distance_slicer_sum <= {1'b0, magnitude(power_dd_re)} + {1'b0, magnitude(power_dd_im)};
  end

  // Stage 3: modulus product and window sums
  logic               product_valid;
  logic               product_output;
  logic signed [29:0] product_re;
  logic signed [29:0] product_im;
  logic signed [11:0] product_dd_re;
  logic signed [11:0] product_dd_im;
  logic        [19:0] window_sum [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_output <= 1'b0;
    end else begin
      product_valid <= distance_valid;
      product_output <= distance_output;
    end
  end

  always_ff @(posedge clk) begin
    product_re <= distance_y_re * distance_re;
    product_im <= distance_y_im * distance_im;
    product_dd_re <= distance_dd_re;
    product_dd_im <= distance_dd_im;
  end

  // Stage 4: mode error, window end
  logic signed [17:0] cma_re;
  logic signed [17:0] cma_im;
  logic        [19:0] window_total;
  logic               below_conv;
  logic               above_loss;
  logic               mode_now;
  logic               mode_next;
  logic               window_cut;
  logic               judge;
  logic               snapshot_first;
  logic               snapshot_pending;
  logic        [23:0] mode_error [2];
  logic               mode_cma [2];

  assign cma_re = 18'((product_re + 30'sd2048) >>> 12);
  assign cma_im = 18'((product_im + 30'sd2048) >>> 12);
  assign window_total = window_sum[product_output];
  assign below_conv = window_total < conv_threshold;
  assign above_loss = window_total > loss_threshold;
  assign mode_now = mode_dd[product_output];
  assign judge = product_valid & window_end & ~window_cut;

  always_comb begin
    mode_next = mode_now;
    if (judge) begin
      mode_next = mode_now ? ~above_loss : below_conv;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (mode_now) begin
        mode_error[product_output] <= {product_dd_im, product_dd_re};
      end else begin
        mode_error[product_output] <= {sat12(cma_im), sat12(cma_re)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_cma[0] <= 1'b1;
      mode_cma[1] <= 1'b1;
    end else if (product_valid) begin
      mode_cma[product_output] <= ~mode_now;
    end
  end

  // Window sums restart at each window end and at RESTART
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum[0] <= '0;
      window_sum[1] <= '0;
    end else if (startup | restart_req) begin
      window_sum[0] <= '0;
      window_sum[1] <= '0;
    end else begin
      if (distance_valid) begin
        window_sum[distance_output] <= window_sum[distance_output] + 20'(distance_slicer_sum);
      end
      if (product_valid & window_end) begin
        window_sum[product_output] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_dd <= '0;
      window_error1 <= '0;
      window_error2 <= '0;
    end else if (startup | restart_req) begin
      mode_dd <= '0;
      if (startup) begin
        window_error1 <= '0;
        window_error2 <= '0;
      end
    end else if (product_valid) begin
      mode_dd[product_output] <= mode_next;
      if (window_end & ~product_output) begin
        window_error1 <= window_total;
      end
      if (window_end & product_output) begin
        window_error2 <= window_total;
      end
    end
  end

  // The first window end after RESTART keeps its sums but judges nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cut <= 1'b0;
    end else if (startup) begin
      window_cut <= 1'b0;
    end else if (restart_req) begin
      window_cut <= 1'b1;
    end else if (product_valid & product_output & window_end) begin
      window_cut <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_first <= 1'b0;
      snapshot_pending <= 1'b0;
    end else if (product_valid & ~product_output) begin
      snapshot_first <= judge & mode_next & below_conv;
    end else if (product_valid & product_output) begin
      snapshot_pending <= judge & snapshot_first & mode_next & below_conv;
    end
  end

  // Stage 5: penalty and total error
  logic        [23:0] penalty_base;
  logic signed [17:0] total_re;
  logic signed [17:0] total_im;

  assign penalty_base = mode_error[penalty_output];
  assign total_re = 18'($signed(penalty_base[11:0])) + 18'($signed(penalty[11:0]));
  assign total_im = 18'($signed(penalty_base[23:12])) + 18'($signed(penalty[23:12]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err1 <= '0;
      err2 <= '0;
    end else if (penalty_valid & ~penalty_output) begin
      err1 <= {sat12(total_im), sat12(total_re)};
    end else if (penalty_valid & penalty_output) begin
      err2 <= {sat12(total_im), sat12(total_re)};
    end
  end

  assign err_cma1 = mode_cma[0];
  assign err_cma2 = mode_cma[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      snapshot_start <= 1'b0;
    end else begin
      err_valid <= penalty_valid & penalty_output;
      snapshot_start <= penalty_valid & penalty_output & snapshot_pending;
    end
  end

  // Symbol done once the errors have left and the correlation is written back
  logic errors_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_sent <= 1'b0;
    end else if (err_valid) begin
      errors_sent <= 1'b1;
    end else if (symbol_done) begin
      errors_sent <= 1'b0;
    end
  end

  assign symbol_done = correlation_done & errors_sent;

  // Order checks
  assert property (@(posedge clk)
    y_valid |-> ~issue_valid & ~power_valid & ~distance_valid & ~product_valid & ~errors_sent);

  assert property (@(posedge clk)
    penalty_valid & ~penalty_output |-> ~power_valid & ~distance_valid & ~product_valid);

  assert property (@(posedge clk)
    correlation_done |-> errors_sent);

  assert property (@(posedge clk)
    restart_req |-> ~issue_valid & ~power_valid & ~distance_valid & ~product_valid);

endmodule
