// The error unit forms the total error of both outputs for every symbol, hands
// the tap update the one it stores, and keeps the outputs' windowed slicer
// error and mode. One real datapath of three stages takes the four rails of
// y(k) in turn (output 1 I and Q, then output 2) from the cycle after y_valid,
// and the mode errors of symbol k wait in one of three entries until the
// decorrelator sends the penalties of k, two symbols later. The window sums,
// mode switches, RESTART and the snapshot start follow the convergence rules,
// and the symbol count sets the windows.
module error_unit
  import grundy_xpic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // Window end of the symbol in flight
  logic window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_end <= 1'b0;
    end else if (y_valid) begin
      window_end <= symbol_position == 8'd255;
    end
  end

  // Rails in turn: output 1 I and Q, output 2 I and Q
  logic       issue_valid;
  logic [1:0] issue_rail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_rail <= '0;
    end else begin
      issue_valid <= y_valid | (issue_valid & (issue_rail != 2'd3));
      issue_rail <= y_valid ? 2'd0 : issue_rail + 2'd1;
    end
  end

  // Symbol count, one clock after y_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_position <= '0;
    end else if (startup) begin
      symbol_position <= '0;
    end else if (issue_valid & (issue_rail == 2'd0)) begin
      symbol_position <= symbol_position + 8'd1;
    end
  end

  // Stage 1: distance of the rail's power from the modulus. The combiner holds
  // y1 and y2 from y_valid until the next symbol, 12 clocks on, so the rails
  // are read from its registers.
  logic signed [11:0] issue_y;

  always_comb begin
    case (issue_rail)
      2'd0: issue_y = y1[11:0];
      2'd1: issue_y = y1[23:12];
      2'd2: issue_y = y2[11:0];
      default: issue_y = y2[23:12];
    endcase
  end

  logic               distance_valid;
  logic        [1:0]  distance_rail;
  logic signed [17:0] distance;
  logic signed [11:0] distance_y;
  logic signed [11:0] distance_dd;
  logic        [11:0] slicer_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      distance_rail <= '0;
    end else begin
      distance_valid <= issue_valid;
      distance_rail <= issue_rail;
    end
  end

  always_ff @(posedge clk) begin
    distance <= $signed({3'd0, 15'(24'(issue_y * issue_y) >> 8)}) - $signed({2'd0, modulus});
    distance_y <= issue_y;
  end

  // Stage 2: slicer error, modulus product and window sums
  logic               product_valid;
  logic        [1:0]  product_rail;
  logic signed [29:0] product;
  logic signed [11:0] product_dd;

  assign distance_dd = slicer_error(distance_y);
  assign slicer_magnitude = distance_dd[11] ? 12'(-distance_dd) : distance_dd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_rail <= '0;
    end else begin
      product_valid <= distance_valid;
      product_rail <= distance_rail;
    end
  end

  always_ff @(posedge clk) begin
    product <= distance_y * distance;
    product_dd <= distance_dd;
  end

  // Stage 3: mode error, window end after the Q rail
  logic               product_output;
  logic               product_last;
  logic signed [17:0] cma;
  logic        [19:0] window_total;
  logic               below_conv;
  logic               above_loss;
  logic               mode_now;
  logic               mode_next;
  logic               window_cut;
  logic               judge;
  logic               snapshot_first;

  assign product_output = product_rail[1];
  assign product_last = product_valid & product_rail[0];
  assign cma = 18'((product + 30'sd2048) >>> 12);
  assign mode_now = mode_dd[product_output];
  assign judge = product_last & window_end & ~window_cut;

  always_comb begin
    mode_next = mode_now;
    if (judge) begin
      mode_next = mode_now ? ~above_loss : below_conv;
    end
  end

  // Mode errors of the last three symbols, entry k mod 3 for symbol k, each
  // with the modes it was formed in and its snapshot start
  logic        [1:0]  write_entry;
  logic        [1:0]  read_entry;
  logic signed [11:0] mode_error [3][4];
  logic        [1:0]  entry_cma [3];
  logic        [2:0]  entry_snapshot;
  logic               snapshot_judged;

  for (genvar entry = 0; entry < 3; entry++) begin : gen_entry
    for (genvar rail = 0; rail < 4; rail++) begin : gen_rail
      logic               rail_clk;
      logic signed [11:0] stored;

      assign mode_error[entry][rail] = stored;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (product_valid & (product_rail == 2'(rail)) & (write_entry == 2'(entry))),
        .scan_en   (scan_en),
        .gated_clk (rail_clk)
      );

      always_ff @(posedge rail_clk) begin
        stored <= mode_now ? product_dd : sat12(cma);
      end
    end
  end

  // Entry state
  // The gate also opens during reset, so that entry_cma takes its reset value
  // at the first clock edge of a simulation that starts with the reset low.
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (~rst_n | startup | product_last),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= '0;
      entry_snapshot <= '0;
      for (int entry = 0; entry < 3; entry++) begin
        entry_cma[entry] <= 2'b11;
      end
    end else if (startup) begin
      write_entry <= '0;
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        if (write_entry == 2'(entry)) begin
          entry_cma[entry][product_output] <= ~mode_now;
        end
      end
      if (product_output) begin
        for (int entry = 0; entry < 3; entry++) begin
          if (write_entry == 2'(entry)) begin
            entry_snapshot[entry] <= snapshot_judged;
          end
        end
        write_entry <= (write_entry == 2'd2) ? 2'd0 : write_entry + 2'd1;
      end
    end
  end

  // Window sums restart at each window end and at RESTART
  logic [1:0]  window_enable;
  logic [1:0]  window_clk;
  logic [19:0] window_sum [2];

  assign window_total = window_sum[product_output];
  assign below_conv = window_total < conv_threshold;
  assign above_loss = window_total > loss_threshold;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : gen_window
    logic        window_add;
    logic        window_clear;
    logic [19:0] sum;

    assign window_sum[output_index] = sum;
    assign window_add = distance_valid & (distance_rail[1] == 1'(output_index));
    assign window_clear = product_last & window_end & (product_output == 1'(output_index));
    assign window_enable[output_index] = window_add | window_clear | startup | restart_req;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (window_enable[output_index]),
      .scan_en   (scan_en),
      .gated_clk (window_clk[output_index])
    );

    always_ff @(posedge window_clk[output_index] or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else if (window_add & ~startup & ~restart_req) begin
        sum <= sum + 20'(slicer_magnitude);
      end else begin
        sum <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_dd <= '0;
    end else if (startup | restart_req) begin
      mode_dd <= '0;
    end else if (product_last) begin
      mode_dd[product_output] <= mode_next;
    end
  end

  logic status_clk;

  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (startup | (product_last & window_end)),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_error1 <= '0;
      window_error2 <= '0;
    end else if (startup) begin
      window_error1 <= '0;
      window_error2 <= '0;
    end else if (product_output) begin
      window_error2 <= window_total;
    end else begin
      window_error1 <= window_total;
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
    end else if (product_last & product_output & window_end) begin
      window_cut <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_first <= 1'b0;
    end else if (product_last & ~product_output) begin
      snapshot_first <= judge & mode_next & below_conv;
    end
  end

  assign snapshot_judged = judge & snapshot_first & mode_next & below_conv;

  // Penalty and total error. The decorrelator sends penalties from the first
  // slot on, and those of its first two slots belong to symbols -2 and -1, so
  // they are dropped.
  logic [1:0]         penalties_seen;
  logic               penalty_used;
  logic signed [11:0] base_re;
  logic signed [11:0] base_im;
  logic signed [17:0] total_re;
  logic signed [17:0] total_im;

  logic signed [11:0] read_error [4];
  logic        [1:0]  read_cma;
  logic               read_snapshot;

  // Entry read by an explicit case, so no index falls outside the three
  always_comb begin
    case (read_entry)
      2'd1: begin
        read_error = mode_error[1];
        read_cma = entry_cma[1];
        read_snapshot = entry_snapshot[1];
      end
      2'd2: begin
        read_error = mode_error[2];
        read_cma = entry_cma[2];
        read_snapshot = entry_snapshot[2];
      end
      default: begin
        read_error = mode_error[0];
        read_cma = entry_cma[0];
        read_snapshot = entry_snapshot[0];
      end
    endcase
  end

  assign penalty_used = penalty_valid & (penalties_seen == 2'd2);
  assign base_re = penalty_output ? read_error[2] : read_error[0];
  assign base_im = penalty_output ? read_error[3] : read_error[1];
  assign total_re = 18'(base_re) + 18'($signed(penalty[11:0]));
  assign total_im = 18'(base_im) + 18'($signed(penalty[23:12]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      penalties_seen <= '0;
      read_entry <= '0;
    end else if (startup) begin
      penalties_seen <= '0;
      read_entry <= '0;
    end else if (penalty_valid & penalty_output) begin
      if (penalties_seen != 2'd2) begin
        penalties_seen <= penalties_seen + 2'd1;
      end else begin
        read_entry <= (read_entry == 2'd2) ? 2'd0 : read_entry + 2'd1;
      end
    end
  end

  // Errors to the tap update. It stores one output's error a symbol, the one
  // of subfilter (m + 5) mod 4, which it counts from UPDATE_LAG mod 4 at each
  // err_valid. The same count is kept here, advanced after output 2's penalty
  // so that it holds for both, and err_valid marks the penalty of the output
  // that is stored. The tap update registers the total in that clock.
  logic [1:0] kept_subfilter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_subfilter <= 2'(UPDATE_LAG % 4);
    end else if (penalty_used & penalty_output) begin
      kept_subfilter <= kept_subfilter + 2'd1;
    end
  end

  assign err_valid = penalty_used & (penalty_output == kept_subfilter[1]);
  assign err1 = {sat12(total_im), sat12(total_re)};
  assign err2 = err1;
  assign err_cma1 = read_cma[penalty_output];
  assign err_cma2 = err_cma1;
  assign snapshot_start = err_valid & read_snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= penalty_valid & penalty_output;
    end
  end

  // Entries filled and not yet used
  logic [1:0] entries_full;
  logic       entry_filled;
  logic       entry_used;
  logic       correlation_written;

  assign entry_filled = product_last & product_output;
  assign entry_used = penalty_used & penalty_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries_full <= '0;
      correlation_written <= 1'b0;
    end else begin
      if (startup) begin
        entries_full <= '0;
      end else if (entry_filled & ~entry_used) begin
        entries_full <= entries_full + 2'd1;
      end else if (entry_used & ~entry_filled) begin
        entries_full <= entries_full - 2'd1;
      end
      if (correlation_done) begin
        correlation_written <= 1'b1;
      end else if (symbol_done) begin
        correlation_written <= 1'b0;
      end
    end
  end

  // Order checks: the combiner holds a symbol while its rails are issued, a
  // symbol's rails never land in an entry still waiting for its penalties, the
  // penalties read the oldest entry, and the symbol leaves the loop only after
  // its correlation is written back
  assert property (@(posedge clk)
    y_valid |-> ~issue_valid & ~distance_valid & ~product_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue_valid |-> $stable(y1) & $stable(y2));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    product_valid & (product_rail == 2'd0) |-> entries_full != 2'd3);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    penalty_used |-> entries_full != 2'd0 & ~(product_valid & (write_entry == read_entry)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    symbol_done |-> correlation_written);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    penalty_valid & ~penalty_output |=> penalty_valid & penalty_output);

  assert property (@(posedge clk)
    restart_req |-> ~issue_valid & ~distance_valid & ~product_valid);

endmodule
