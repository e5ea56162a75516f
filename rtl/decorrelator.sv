// The decorrelator keeps the five sliding correlation sums between the two
// outputs and, when y(k) arrives, forms the penalties of symbol k-2 from the
// sums through k-1. Over the 12 clocks that follow y_valid the penalty
// multiplier takes the ten penalty products, two per lag, and the correlation
// multiplier the leaving and entering product of each lag, while every sum is
// read, updated and written back in its own pair of bank cycles. The rounded
// top halves of the sums are kept in flops as they are written, so the
// penalties never wait for a bank read. A lag whose rounded sum lies below
// the penalty floor of its symbol on both rails is marked when it is written,
// and its operand is not selected, so that its penalty products are zero.
module decorrelator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        startup,
  input  logic [8:0]  startup_count,

  // Output symbols
  input  logic        y_valid,
  input  logic [23:0] y1,
  input  logic [23:0] y2,
  input  logic [7:0]  symbol_position,

  // Register fields
  input  logic        decorr_en,
  input  logic [4:0]  penalty_shift,
  input  logic [15:0] penalty_floor,

  // Indirect correlation access
  input  logic        corr_req,
  input  logic        corr_write,
  input  logic [3:0]  corr_address,
  input  logic [31:0] corr_wdata,
  output logic        corr_ack,
  output logic [31:0] corr_rdata,

  // Error unit
  output logic        penalty_valid,
  output logic        penalty_output,
  output logic [23:0] penalty,
  output logic        correlation_done
);

  // Rounds the top half of a sum, given from bit 15 up
  function automatic logic signed [15:0] round_sum(input logic [16:0] top);
    if (top[16:1] == 16'h7fff) begin
      return 16'sh7fff;
    end else if (top[16:1] == 16'h8000) begin
      return 16'sh8001;
    end else begin
      return top[16:1] + 16'(top[0]);
    end
  endfunction

  // A penalty rail: the sum doubled, shifted right, rounded and saturated to
  // +-2047. Only the 13 shifted bits that can reach the rail are formed, and
  // the rail saturates when the sum bits that land above them are not all
  // copies of its sign.
  function automatic logic signed [11:0] penalty_rail(input logic signed [30:0] sum, input logic [4:0] shift);
    logic signed [31:0] shifted;
    logic signed [13:0] rounded;
    logic               in_range;
    shifted = $signed({sum, 1'b0}) >>> shift;
    rounded = (14'($signed(shifted[12:0])) + 14'sd1) >>> 1;
    in_range = 1'b1;
    for (int k = 11; k < 31; k++) begin
      if ((k >= 11 + int'(shift)) && (sum[k] != sum[30])) begin
        in_range = 1'b0;
      end
    end
    if (!in_range) begin
      return sum[30] ? -12'sd2047 : 12'sd2047;
    end else if (rounded > 14'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -14'sd2047) begin
      return -12'sd2047;
    end else begin
      return rounded[11:0];
    end
  endfunction

  function automatic logic [23:0] swap_rails(input logic [23:0] symbol);
    return {symbol[11:0], symbol[23:12]};
  endfunction

  function automatic logic [31:0] history_word(input logic [23:0] symbol);
    return {{4{symbol[23]}}, symbol[23:12], {4{symbol[11]}}, symbol[11:0]};
  endfunction

  // Symbol steps, 1 to 11 after y_valid
  logic [3:0] step;
  logic [3:0] step_next;

  always_comb begin
    if (y_valid) begin
      step_next = 4'd1;
    end else if ((step == 4'd0) | (step == 4'd11)) begin
      step_next = 4'd0;
    end else begin
      step_next = step + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  // Multiplier operands are chosen by one-hot flops set a step ahead, to keep
  // the step decode out of the multiplier paths
  logic [8:0] symbol_select;
  logic [4:0] factor_select;
  logic [5:0] first_select;
  logic [5:0] second_select;

  logic [4:0] factor_next;
  logic [4:0] floored;

  always_comb begin
    case (step_next)
      4'd2, 4'd3: factor_next = 5'b01000;
      4'd4, 4'd5: factor_next = 5'b00100;
      4'd6, 4'd7: factor_next = 5'b00010;
      4'd8, 4'd9: factor_next = 5'b00001;
      default: factor_next = 5'b10000;
    endcase
  end

  // A lag below the floor gives no operand at all, so its products are zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_select <= 5'b10000;
    end else begin
      factor_select <= factor_next & ~floored;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_select <= 9'b000000001;
      first_select <= 6'b000001;
      second_select <= 6'b000001;
    end else begin
      case (step_next)
        4'd1: begin
          symbol_select <= 9'b000000010;
          first_select <= 6'b000010;
          second_select <= 6'b000010;
        end
        4'd2: begin
          symbol_select <= 9'b000000001;
          first_select <= 6'b000001;
          second_select <= 6'b000100;
        end
        4'd3: begin
          symbol_select <= 9'b000000100;
          first_select <= 6'b000010;
          second_select <= 6'b001000;
        end
        4'd4: begin
          symbol_select <= 9'b000001000;
          first_select <= 6'b000001;
          second_select <= 6'b010000;
        end
        4'd5: begin
          symbol_select <= 9'b000010000;
          first_select <= 6'b000010;
          second_select <= 6'b100000;
        end
        4'd6: begin
          symbol_select <= 9'b000100000;
          first_select <= 6'b000100;
          second_select <= 6'b010000;
        end
        4'd7: begin
          symbol_select <= 9'b001000000;
          first_select <= 6'b001000;
          second_select <= 6'b100000;
        end
        4'd8: begin
          symbol_select <= 9'b010000000;
          first_select <= 6'b010000;
          second_select <= 6'b010000;
        end
        4'd9: begin
          symbol_select <= 9'b100000000;
          first_select <= 6'b100000;
          second_select <= 6'b100000;
        end
        default: begin
          symbol_select <= 9'b000000001;
          first_select <= 6'b000001;
          second_select <= 6'b000001;
        end
      endcase
    end
  end

  // Recent outputs y1(k) to y1(k-4) and y2(k) to y2(k-3), shifted at
  // y_valid, and the penalty settings in effect for the last three symbols
  logic        recent_clk;
  logic [23:0] y1_recent [5];
  logic [23:0] y2_recent [4];
  logic [5:0]  settings [3];

  clock_gate u_recent_gate (
    .clk       (clk),
    .enable    (y_valid),
    .scan_en   (scan_en),
    .gated_clk (recent_clk)
  );

  always_ff @(posedge recent_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        y1_recent[k] <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        y2_recent[k] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        settings[k] <= '0;
      end
    end else begin
      y1_recent[0] <= y1;
      y2_recent[0] <= y2;
      for (int k = 1; k < 5; k++) begin
        y1_recent[k] <= y1_recent[k-1];
      end
      for (int k = 1; k < 4; k++) begin
        y2_recent[k] <= y2_recent[k-1];
      end
      settings[0] <= {decorr_en, penalty_shift};
      settings[1] <= settings[0];
      settings[2] <= settings[1];
    end
  end

  // History banks
  logic        history_startup;
  logic        history_enable;
  logic        history_write;
  logic [7:0]  history_address;
  logic [31:0] history1_data;
  logic [31:0] history2_data;

  assign history_startup = startup & ~startup_count[8];
  assign history_enable = history_startup | (step == 4'd1) | (step == 4'd6);
  assign history_write = history_startup | (step == 4'd1);
  assign history_address = startup ? startup_count[7:0] : symbol_position;

  sram_256x32 u_history1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_word(y1_recent[0])),
    .write_mask ('1),
    .read_data  (history1_data)
  );

  sram_256x32 u_history2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_word(y2_recent[0])),
    .write_mask ('1),
    .read_data  (history2_data)
  );

  // Leaving outputs y(k-256), y(k-257), y(k-258); the read of step 6 brings
  // the next symbol's y(k-255) before its word is overwritten
  logic        leaving_clk;
  logic [23:0] y1_leaving [3];
  logic [23:0] y2_leaving [3];

  clock_gate u_leaving_gate (
    .clk       (clk),
    .enable    (step == 4'd8),
    .scan_en   (scan_en),
    .gated_clk (leaving_clk)
  );

  always_ff @(posedge leaving_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        y1_leaving[k] <= '0;
        y2_leaving[k] <= '0;
      end
    end else begin
      y1_leaving[0] <= {history1_data[27:16], history1_data[11:0]};
      y2_leaving[0] <= {history2_data[27:16], history2_data[11:0]};
      for (int k = 1; k < 3; k++) begin
        y1_leaving[k] <= y1_leaving[k-1];
        y2_leaving[k] <= y2_leaving[k-1];
      end
    end
  end

  // Penalty products, lag +2 first, output 1 at even steps 0 to 8 and output 2
  // at odd steps 1 to 9. Each lag's pair comes before the write of its sum,
  // which replaces the rounded value. Step 0 is also the idle state, and its
  // product, c(+2) y2(k-4), needs nothing of symbol k.
  logic signed [15:0] rounded_re [5];
  logic signed [15:0] rounded_im [5];
  logic        [23:0] penalty_symbol;
  logic        [31:0] penalty_factor;
  logic signed [27:0] penalty_product_re;
  logic signed [27:0] penalty_product_im;

  logic        [23:0] symbol_source [9];
  logic        [31:0] factor_source [5];

  // Output 2 needs y1 conj(c), which is c times y1 with the rails of y1 and
  // of the product swapped. So y1 enters with its rails swapped, and the sums
  // of output 2 take the product's rails crosswise.
  assign symbol_source[0] = y2_recent[3];
  assign symbol_source[1] = swap_rails(y1_recent[0]);
  assign symbol_source[2] = swap_rails(y1_recent[1]);
  assign symbol_source[3] = y2_recent[2];
  assign symbol_source[4] = swap_rails(y1_recent[2]);
  assign symbol_source[5] = y2_recent[1];
  assign symbol_source[6] = swap_rails(y1_recent[3]);
  assign symbol_source[7] = y2_recent[0];
  assign symbol_source[8] = swap_rails(y1_recent[4]);

  for (genvar word = 0; word < 5; word++) begin : gen_factor_source
    assign factor_source[word] = {rounded_im[word], rounded_re[word]};
  end

  always_comb begin
    penalty_symbol = '0;
    penalty_factor = '0;
    for (int k = 0; k < 9; k++) begin
      penalty_symbol = penalty_symbol | ({24{symbol_select[k]}} & symbol_source[k]);
    end
    for (int k = 0; k < 5; k++) begin
      penalty_factor = penalty_factor | ({32{factor_select[k]}} & factor_source[k]);
    end
  end

  complex_multiplier #(
    .A_BITS   (12),
    .B_BITS   (16),
    .OUT_BITS (28)
  ) u_penalty_multiplier (
    .clk  (clk),
    .a_re (penalty_symbol[11:0]),
    .a_im (penalty_symbol[23:12]),
    .b_re (penalty_factor[15:0]),
    .b_im (penalty_factor[31:16]),
    .re   (penalty_product_re),
    .im   (penalty_product_im)
  );

  // Penalty sums. The terms of the two outputs alternate, so each step adds
  // its term to the sum of two steps before and the two sums swap places.
  // Output 1 is complete in penalty_sum at step 10 and output 2 at step 11,
  // the latter with its rails crossed.
  logic               sum_clk;
  logic               sum_clear;
  logic signed [30:0] penalty_sum_re;
  logic signed [30:0] penalty_sum_im;
  logic signed [30:0] penalty_other_re;
  logic signed [30:0] penalty_other_im;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    ((step != 4'd0) & (step != 4'd11)),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  assign sum_clear = (step == 4'd1) | (step == 4'd2);

  always_ff @(posedge sum_clk) begin
    penalty_sum_re <= (sum_clear ? 31'sd0 : penalty_other_re) + 31'(penalty_product_re);
    penalty_sum_im <= (sum_clear ? 31'sd0 : penalty_other_im) + 31'(penalty_product_im);
    penalty_other_re <= penalty_sum_re;
    penalty_other_im <= penalty_sum_im;
  end

  // Penalty shift and rounding, output 1 at step 10, output 2 at step 11, with
  // the settings of symbol k-2. The sum is doubled first, so a shift of 0
  // passes it unchanged.
  logic [11:0] penalty_rail_re;
  logic [11:0] penalty_rail_im;

  assign penalty_rail_re = penalty_rail(penalty_sum_re, settings[2][4:0]);
  assign penalty_rail_im = penalty_rail(penalty_sum_im, settings[2][4:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty <= '0;
      penalty_valid <= 1'b0;
      penalty_output <= 1'b0;
    end else begin
      if (settings[2][5] & (step == 4'd11)) begin
        penalty <= {penalty_rail_re, penalty_rail_im};
      end else if (settings[2][5]) begin
        penalty <= {penalty_rail_im, penalty_rail_re};
      end else begin
        penalty <= '0;
      end
      penalty_valid <= (step == 4'd10) | (step == 4'd11);
      penalty_output <= step == 4'd11;
    end
  end

  // Correlation products: lag l leaves at step 2i and enters at step 2i+1,
  // with i = 2 - l
  logic        [23:0] product_first;
  logic        [23:0] product_second;
  logic signed [24:0] conj_re;
  logic signed [24:0] conj_im;

  logic        [23:0] first_source [6];
  logic        [23:0] second_source [6];

  for (genvar k = 0; k < 3; k++) begin : gen_product_source
    assign first_source[2 * k] = y1_leaving[k];
    assign first_source[2 * k + 1] = y1_recent[k];
    assign second_source[2 * k] = y2_leaving[2 - k];
    assign second_source[2 * k + 1] = y2_recent[2 - k];
  end

  always_comb begin
    product_first = '0;
    product_second = '0;
    for (int k = 0; k < 6; k++) begin
      product_first = product_first | ({24{first_select[k]}} & first_source[k]);
      product_second = product_second | ({24{second_select[k]}} & second_source[k]);
    end
  end

  // y1 conj(y2) is y2 times y1 with the rails of y1 and of the product
  // swapped
  complex_multiplier #(
    .A_BITS   (12),
    .B_BITS   (12),
    .OUT_BITS (25)
  ) u_correlation_multiplier (
    .clk  (clk),
    .a_re (product_first[23:12]),
    .a_im (product_first[11:0]),
    .b_re (product_second[11:0]),
    .b_im (product_second[23:12]),
    .re   (conj_im),
    .im   (conj_re)
  );

  logic signed [24:0] leaving_re;
  logic signed [24:0] leaving_im;

  always_ff @(posedge clk) begin
    leaving_re <= conj_re;
    leaving_im <= conj_im;
  end

  // Correlation bank. Each sum has three places, at addresses w, w+8 and
  // w+16, and place(w) says which one holds it. A configuration write before
  // symbol n must replace the update of slot n+1, the first whose sum reaches
  // the error of n, while reads in between still return the true sums. So the
  // written rail goes to a free place and waits there (pending) through the
  // update of slot n, and the update of slot n+1 (due) writes only the other
  // rail into that place and moves the sum over. The rounded value of a
  // written rail is kept from the write, because the bank never returns it in
  // time for the penalties.
  logic        [63:0] correlation_data;
  logic        [63:0] correlation_word;
  logic signed [31:0] updated_re;
  logic signed [31:0] updated_im;
  logic               update_read;
  logic               update_write;
  logic               update_sum;
  logic        [2:0]  update_address;
  logic               startup_write;
  logic        [1:0]  access_state;
  logic        [2:0]  access_word;
  logic               access_imag;
  logic               access_write;
  logic               access_bank;
  logic        [1:0]  access_rails;
  logic        [1:0]  access_place;
  logic               correlation_enable;
  logic               correlation_write;
  logic        [2:0]  correlation_address;
  logic        [1:0]  correlation_place;
  logic        [1:0]  correlation_rails;

  logic        [1:0]  place [5];
  logic        [1:0]  pending_rails [5];
  logic        [1:0]  pending_place [5];
  logic        [1:0]  due_rails [5];
  logic        [1:0]  due_place [5];
  logic               moving;

  // Reads at steps 0 to 8 and writes at steps 3 to 11, word 4 first
  always_comb begin
    update_read = 1'b0;
    update_write = 1'b0;
    update_address = 3'd4;
    case (step)
      4'd0: begin
        update_read = y_valid;
        update_address = 3'd4;
      end
      4'd2: begin
        update_read = 1'b1;
        update_address = 3'd3;
      end
      4'd3: begin
        update_write = 1'b1;
        update_address = 3'd4;
      end
      4'd4: begin
        update_read = 1'b1;
        update_address = 3'd2;
      end
      4'd5: begin
        update_write = 1'b1;
        update_address = 3'd3;
      end
      4'd6: begin
        update_read = 1'b1;
        update_address = 3'd1;
      end
      4'd7: begin
        update_write = 1'b1;
        update_address = 3'd2;
      end
      4'd8: begin
        update_read = 1'b1;
        update_address = 3'd0;
      end
      4'd9: begin
        update_write = 1'b1;
        update_address = 3'd1;
      end
      4'd11: begin
        update_write = 1'b1;
        update_address = 3'd0;
      end
      default: begin
        update_address = 3'd4;
      end
    endcase
  end

  assign update_sum = (step == 4'd2) | (step == 4'd4) | (step == 4'd6) | (step == 4'd8) | (step == 4'd10);

  // Restarted rails. A write stands for the window that it replaced, so for
  // the 256 updates after it the rail drops no leaving product, and the first
  // of them also drops the written value. The rail then holds the products
  // since the write, and from the 256th on the sum of the last 256 pairs.
  // The position kept is that of the replaced slot's updates.
  logic [4:0] update_word;
  logic [1:0] restart_active [5];
  logic [7:0] restart_position [5][2];
  logic [1:0] active_selected;
  logic [7:0] position_selected [2];
  logic [1:0] keep_sum;
  logic [1:0] restart_last;
  logic [7:0] previous_position;

  assign update_word = {step == 4'd2, step == 4'd4, step == 4'd6, step == 4'd8, step == 4'd10};
  assign previous_position = symbol_position - 8'd1;

  always_comb begin
    active_selected = '0;
    for (int rail = 0; rail < 2; rail++) begin
      position_selected[rail] = '0;
      for (int word = 0; word < 5; word++) begin
        active_selected[rail] = active_selected[rail] | (update_word[word] & restart_active[word][rail]);
        position_selected[rail] = position_selected[rail] | ({8{update_word[word]}} & restart_position[word][rail]);
      end
      keep_sum[rail] = ~(active_selected[rail] & (position_selected[rail] == previous_position));
      restart_last[rail] = position_selected[rail] == symbol_position;
    end
  end

  for (genvar word = 0; word < 5; word++) begin : gen_restart
    logic       active_clk;
    logic [1:0] active;

    assign restart_active[word] = active;

    clock_gate u_active_gate (
      .clk       (clk),
      .enable    (update_word[word] & ((due_rails[word] | active) != 2'b00)),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= '0;
      end else begin
        for (int rail = 0; rail < 2; rail++) begin
          if (due_rails[word][rail]) begin
            active[rail] <= 1'b1;
          end else if (restart_last[rail]) begin
            active[rail] <= 1'b0;
          end
        end
      end
    end

    for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
      logic       position_clk;
      logic [7:0] position;

      assign restart_position[word][rail] = position;

      clock_gate u_position_gate (
        .clk       (clk),
        .enable    (update_word[word] & due_rails[word][rail]),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
      );

      always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
          position <= '0;
        end else begin
          position <= symbol_position;
        end
      end
    end
  end

  assign updated_re = (keep_sum[0] ? $signed(correlation_data[31:0]) : 32'sd0) + 32'(conj_re)
                      - (active_selected[0] ? 32'sd0 : 32'(leaving_re));
  assign updated_im = (keep_sum[1] ? $signed(correlation_data[63:32]) : 32'sd0) + 32'(conj_im)
                      - (active_selected[1] ? 32'sd0 : 32'(leaving_im));

  assign startup_write = startup & (startup_count < 9'd5);
  assign access_bank = access_state == 2'd1;
  assign access_rails = {access_imag, ~access_imag};
  assign moving = due_rails[update_address] != 2'b00;

  // A written rail joins the pending place of its sum, or takes the place that
  // is neither the sum's nor the one due in the next update
  always_comb begin
    if (pending_rails[access_word] != 2'b00) begin
      access_place = pending_place[access_word];
    end else if (due_rails[access_word] != 2'b00) begin
      access_place = 2'd3 - place[access_word] - due_place[access_word];
    end else begin
      access_place = (place[access_word] == 2'd2) ? 2'd0 : place[access_word] + 2'd1;
    end
  end

  assign correlation_enable = update_read | update_write | startup_write | access_bank;
  assign correlation_write = update_write | startup_write | (access_bank & access_write);

  always_comb begin
    if (startup) begin
      correlation_address = startup_count[2:0];
      correlation_place = 2'd0;
      correlation_rails = 2'b11;
    end else if (access_bank) begin
      correlation_address = access_word;
      correlation_place = access_write ? access_place : place[access_word];
      correlation_rails = access_rails;
    end else if (update_write & moving) begin
      correlation_address = update_address;
      correlation_place = due_place[update_address];
      correlation_rails = ~due_rails[update_address];
    end else begin
      correlation_address = update_address;
      correlation_place = place[update_address];
      correlation_rails = 2'b11;
    end
  end

  sram_64x64 u_correlation_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (correlation_enable),
    .write      (correlation_write),
    .address    ({1'b0, correlation_place, correlation_address}),
    .write_data (correlation_word),
    .write_mask ({{32{correlation_rails[1]}}, {32{correlation_rails[0]}}}),
    .read_data  (correlation_data)
  );

  // Start-up only ever follows a core reset, so every sum starts in place 0
  // with nothing pending
  for (genvar word = 0; word < 5; word++) begin : gen_place
    logic       place_clk;
    logic       word_update;
    logic       word_access;
    logic [1:0] word_place;
    logic [1:0] word_pending_rails;
    logic [1:0] word_pending_place;
    logic [1:0] word_due_rails;
    logic [1:0] word_due_place;

    assign place[word] = word_place;
    assign pending_rails[word] = word_pending_rails;
    assign pending_place[word] = word_pending_place;
    assign due_rails[word] = word_due_rails;
    assign due_place[word] = word_due_place;

    assign word_update = update_write & (update_address == 3'(word));
    assign word_access = access_bank & access_write & (access_word == 3'(word));

    clock_gate u_place_gate (
      .clk       (clk),
      .enable    (word_update | word_access),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_place <= '0;
        word_pending_rails <= '0;
        word_pending_place <= '0;
        word_due_rails <= '0;
        word_due_place <= '0;
      end else if (word_update) begin
        if (word_due_rails != 2'b00) begin
          word_place <= word_due_place;
        end
        word_due_rails <= word_pending_rails;
        word_due_place <= word_pending_place;
        word_pending_rails <= '0;
      end else if (!update_write) begin
        word_pending_rails <= word_pending_rails | access_rails;
        word_pending_place <= access_place;
      end
    end
  end

  // Word to write: the update, or a configuration rail on both halves.
  // Start-up writes the reset value, zero, which holds because start-up only
  // ever follows a core reset.
  logic access_start;
  logic word_clk;

  assign access_start = corr_req & (access_state == 2'd0);

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (update_sum | (access_start & corr_write)),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_word <= '0;
    end else if (update_sum) begin
      correlation_word <= {updated_im, updated_re};
    end else begin
      correlation_word <= {corr_wdata, corr_wdata};
    end
  end

  // Rounded sums follow every update write, and a due rail takes the rounded
  // value of its write
  logic signed [15:0] written_re;
  logic signed [15:0] written_im;

  assign written_re = round_sum(correlation_word[31:15]);
  assign written_im = round_sum(correlation_word[63:47]);

  // Penalty floors of symbols k and k-1, loaded at y_valid on the data side.
  // Slot k writes the rounded sums that the penalty of symbol k-1 reads, so
  // they are judged against the floor of k-1.
  logic [15:0] floor_held [2];

  // On the gated clock of the recent outputs, which runs at y_valid
  always_ff @(posedge recent_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_held[0] <= '0;
      floor_held[1] <= '0;
    end else begin
      floor_held[0] <= penalty_floor;
      floor_held[1] <= floor_held[0];
    end
  end

  // A written word is judged in the clock after its write, long before the
  // next slot's products select it, so the compare stays off both the
  // rounding and the multiplier paths. The magnitude of a rounded value is its
  // bits XOR its sign, plus one when it is negative (it never holds -32768).
  logic        [4:0]  written_word;
  logic signed [15:0] judged_re;
  logic signed [15:0] judged_im;
  logic        [15:0] floor_less;
  logic               below_floor;

  function automatic logic below(input logic signed [15:0] value, input logic [15:0] floor,
                                 input logic [15:0] less);
    logic [15:0] folded;
    folded = value ^ {16{value[15]}};
    if (value[15]) begin
      return (floor != 16'd0) & (folded < less);
    end else begin
      return folded < floor;
    end
  endfunction

  always_comb begin
    judged_re = '0;
    judged_im = '0;
    for (int word = 0; word < 5; word++) begin
      judged_re = judged_re | ({16{written_word[word]}} & rounded_re[word]);
      judged_im = judged_im | ({16{written_word[word]}} & rounded_im[word]);
    end
  end

  assign floor_less = floor_held[1] - 16'd1;
  assign below_floor = below(judged_re, floor_held[1], floor_less) & below(judged_im, floor_held[1], floor_less);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_word <= '0;
      floored <= '0;
    end else begin
      for (int word = 0; word < 5; word++) begin
        written_word[word] <= update_write & (update_address == 3'(word));
        if (written_word[word]) begin
          floored[word] <= below_floor;
        end
      end
    end
  end

  for (genvar word = 0; word < 5; word++) begin : gen_rounded
    logic               rounded_clk;
    logic               due_clk;
    logic        [1:0]  pending_clk;
    logic signed [15:0] stored_re;
    logic signed [15:0] stored_im;
    logic signed [15:0] pending_value [2];
    logic signed [15:0] due_value [2];

    assign rounded_re[word] = stored_re;
    assign rounded_im[word] = stored_im;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (update_write & (update_address == 3'(word))),
      .scan_en   (scan_en),
      .gated_clk (rounded_clk)
    );

    always_ff @(posedge rounded_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_re <= '0;
        stored_im <= '0;
      end else begin
        stored_re <= due_rails[word][0] ? due_value[0] : written_re;
        stored_im <= due_rails[word][1] ? due_value[1] : written_im;
      end
    end

    // Pending rounded values move to due with the update, as the rails do
    clock_gate u_due_gate (
      .clk       (clk),
      .enable    (update_write & (update_address == 3'(word)) & (pending_rails[word] != 2'b00)),
      .scan_en   (scan_en),
      .gated_clk (due_clk)
    );

    always_ff @(posedge due_clk) begin
      due_value <= pending_value;
    end

    for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
      logic signed [15:0] value;

      assign pending_value[rail] = value;

      clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (access_bank & access_write & (access_word == 3'(word)) & access_rails[rail]),
        .scan_en   (scan_en),
        .gated_clk (pending_clk[rail])
      );

      always_ff @(posedge pending_clk[rail]) begin
        value <= written_re;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_done <= 1'b0;
    end else begin
      correlation_done <= step == 4'd10;
    end
  end

  // Indirect access: bank cycle, two cycles of read latency, acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= '0;
      access_word <= '0;
      access_imag <= 1'b0;
      access_write <= 1'b0;
      corr_ack <= 1'b0;
    end else begin
      if (access_state != 2'd0) begin
        access_state <= access_state + 2'd1;
      end else if (access_start) begin
        access_state <= 2'd1;
        access_word <= corr_address[3:1];
        access_imag <= corr_address[0];
        access_write <= corr_write;
      end
      corr_ack <= access_state == 2'd2;
    end
  end

  assign corr_rdata = access_imag ? correlation_data[63:32] : correlation_data[31:0];

  // Port plans
  logic [2:0] history_users;
  logic [2:0] correlation_users;

  assign history_users = 3'(history_startup) + 3'(step == 4'd1) + 3'(step == 4'd6);
  assign correlation_users = 3'(update_read) + 3'(update_write) + 3'(startup_write) + 3'(access_bank);

  assert property (@(posedge clk)
    history_enable |-> history_users == 3'd1);

  assert property (@(posedge clk)
    history_enable & ~startup |-> (step == 4'd1) == history_write);

  assert property (@(posedge clk)
    correlation_enable |-> correlation_users == 3'd1 & correlation_address < 3'd5 & correlation_place != 2'd3);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    correlation_enable & ~startup & ~correlation_write |-> correlation_place == place[correlation_address]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    access_bank & access_write |-> correlation_place != place[access_word]
                                   & ~((due_rails[access_word] != 2'b00) & (correlation_place == due_place[access_word])));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_write & moving |-> due_place[update_address] != place[update_address]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_write |-> step[0] & (step != 4'd1));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_read |-> ~step[0] & (step <= 4'd8));

  assert property (@(posedge clk)
    y_valid |-> (step == 4'd0) & (access_state == 2'd0) & ~startup);

  assert property (@(posedge clk)
    access_start |-> (step == 4'd0) & ~y_valid & ~startup);

  assert property (@(posedge clk)
    corr_req |-> corr_address < 4'd10);

  // No product selects a word between its write and its judgement
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((factor_next & written_word) == 5'd0) & ((factor_select & written_word) == 5'd0));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_write |-> (factor_next[update_address] == 1'b0) & (factor_select[update_address] == 1'b0));

endmodule
