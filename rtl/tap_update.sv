// Tap adaptation, snapshot, restore, indirect tap access and start-up writes
//
// In the slot of symbol n we adapt subfilter n mod 4 with the error of symbol
// n-5, kept here since it arrived. One complex multiplier (two with five
// lanes) forms e * conj(x) for the taps of MAC cycle c in cycle c+2, and the
// rounded, shifted correction reaches the lanes in cycle c+4, together with the
// tap that the lane has just used. Every other bank access is planned here and
// handed to the lanes one cycle ahead: snapshot writes in frame phase 4,
// restore and configuration in idle frames, and the initial taps during start-up.
module tap_update
  import grundy_xpic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Slot timing
  input  logic                  startup,
  input  logic [8:0]            startup_count,
  input  logic                  slot_start,
  input  logic [3:0]            frame_phase,

  // Errors
  input  logic                  err_valid,
  input  logic [23:0]           err1,
  input  logic [23:0]           err2,
  input  logic                  err_cma1,
  input  logic                  err_cma2,
  input  logic                  snapshot_start,

  // Register fields
  input  logic                  adapt_en,
  input  logic [4:0]            cma_shift,
  input  logic [4:0]            dd_shift,

  // Indirect tap access
  input  logic                  tap_req,
  input  logic                  tap_write,
  input  logic                  tap_saved,
  input  logic [1:0]            tap_subfilter,
  input  logic [3:0]            tap_index,
  input  logic [31:0]           tap_wdata,
  output logic                  tap_ack,
  output logic [31:0]           tap_rdata,
  input  logic                  restore_req,
  output logic                  snapshot_taken,

  // Update port of the delay line
  output logic [4:0]            update_offset,
  output logic                  update_branch,
  output logic [1:0]            update_used,
  input  logic [19:0]           update_sample,
  input  logic [19:0]           update_sample_next,

  // Lanes
  output logic [LANES-1:0]      port_request,
  output logic                  port_write,
  output logic [5:0]            port_address,
  output logic [1:0]            port_mask,
  output logic [1:0]            port_source,
  output logic [31:0]           port_data,
  output logic                  snapshot_capture,
  output logic [LANES-1:0]      update_lanes,
  output logic [33:0]           update_delta,
  output logic [33:0]           update_delta_next,
  input  logic [64*LANES-1:0]   lane_read_data
);

  localparam int TAPS = taps_for(LANES);
  // The centre tap must be odd, since an odd tap reads the sample on the
  // symbol time: 3, 5 and 5 at three, four and five lanes
  localparam int CENTRE_TAP = (taps_for(LANES) / 2 - 1) | 1;
  localparam int MAC_CYCLES = mac_cycles_for(LANES);
  localparam int TAP_WORDS = tap_words_for(LANES);

  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [1:0] SOURCE_DATA = 2'd0;
  localparam logic [1:0] SOURCE_COPY = 2'd1;
  localparam logic [1:0] SOURCE_SNAPSHOT = 2'd2;

  // Lane mapping: product p = 4 t + k goes to lane p mod LANES in MAC cycle p / LANES
  function automatic logic [2:0] lane_of(input logic [5:0] product);
    return 3'(int'(product) % LANES);
  endfunction

  function automatic logic [3:0] cycle_of(input logic [5:0] product);
    return 4'(int'(product) / LANES);
  endfunction

  // First lane of MAC cycle c whose product belongs to subfilter k, and its tap
  function automatic logic [2:0] update_lane(input logic [3:0] cycle, input logic [1:0] subfilter);
    return 3'((int'(subfilter) + 4 - (int'(cycle) * LANES) % 4) % 4);
  endfunction

  function automatic logic [3:0] update_tap(input logic [3:0] cycle, input logic [1:0] subfilter);
    return 4'((int'(cycle) * LANES + int'(update_lane(cycle, subfilter))) / 4);
  endfunction

  // Slot state
  logic        slot_frame;
  logic [1:0]  slot_subfilter;
  logic [1:0]  next_subfilter;
  logic [1:0]  slot_entry;
  logic [2:0]  slots_seen;
  logic        update_enable;

  assign next_subfilter = slot_subfilter + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_frame <= 1'b0;
      slot_subfilter <= 2'd3;
      slot_entry <= 2'(2 * UPDATE_LAG % 3);
      slots_seen <= '0;
      update_enable <= 1'b0;
    end else begin
      if (slot_start) begin
        slot_frame <= 1'b1;
      end else if (frame_phase == 4'd11) begin
        slot_frame <= 1'b0;
      end
      if (slot_start) begin
        slot_subfilter <= next_subfilter;
        slot_entry <= (slot_entry == 2'd2) ? 2'd0 : slot_entry + 2'd1;
        update_enable <= adapt_en && slots_seen == 3'(UPDATE_LAG);
        if (slots_seen != 3'(UPDATE_LAG)) begin
          slots_seen <= slots_seen + 3'd1;
        end
      end
    end
  end

  // Errors wait here until the slot five symbols later. Symbol m's error is
  // kept for subfilter (m+5) mod 4 only, in entry m mod 3. It arrives in slot
  // m+2 at the earliest, so three entries hold every error still waiting.
  logic [1:0]  error_subfilter;
  logic [1:0]  error_entry;
  logic [24:0] error_store [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_subfilter <= 2'(UPDATE_LAG % 4);
      error_entry <= '0;
    end else if (err_valid) begin
      error_subfilter <= error_subfilter + 2'd1;
      error_entry <= (error_entry == 2'd2) ? 2'd0 : error_entry + 2'd1;
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : gen_error_entry
    logic        entry_clk;
    logic [24:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (err_valid && error_entry == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= error_subfilter[1] ? {err_cma2, err2} : {err_cma1, err1};
    end

    assign error_store[entry] = stored;
  end

  // Error and step of the slot. A shift beyond 23 leaves nothing of a 22-bit
  // gradient, just as 23 does, so the shifter stops there.
  logic [23:0] error_operand;
  logic [4:0]  step_shift;
  logic [4:0]  chosen_shift;

  assign chosen_shift = error_store[slot_entry][24] ? cma_shift : dd_shift;

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (slot_start),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    error_operand <= error_store[slot_entry][23:0];
    step_shift <= (chosen_shift > 5'd23) ? 5'd23 : chosen_shift;
  end

  // Update read of the delay line. Where every read of a slot feeds a product
  // (four lanes), MAC cycle c is named in cycle c+1 and its sample goes
  // straight into the product stage. With three or five lanes the last MAC
  // cycle also names places beyond the taps, which the next symbol can
  // overwrite in that very cycle, and a later read would then change the write
  // data of a masked-off bank half. Those builds keep the read in cycle c,
  // primed between slots with the next slot's first sample, and the product
  // stage registers the sample first.
  localparam bit SPARE_READS = MAC_CYCLES * LANES > 4 * TAPS;

  logic       update_reading;
  logic [3:0] read_cycle;
  logic [3:0] read_tap;

  assign read_tap = update_tap(read_cycle, slot_subfilter);

  if (SPARE_READS) begin : gen_early_read
    assign update_reading = slot_frame && frame_phase >= 4'd1 && frame_phase < 4'(MAC_CYCLES);
    assign read_cycle = frame_phase;
    assign update_offset = update_reading ? 5'(2 * UPDATE_LAG) + {1'b0, read_tap} : 5'(2 * UPDATE_LAG - 2);
    assign update_branch = update_reading ? slot_subfilter[0] : ~slot_subfilter[0];
    assign update_used[0] = !update_reading || read_tap < 4'(TAPS);
  end else begin : gen_late_read
    assign update_reading = slot_frame && frame_phase >= 4'd1 && frame_phase <= 4'(MAC_CYCLES);
    assign read_cycle = frame_phase - 4'd1;
    assign update_offset = update_reading ? 5'(2 * UPDATE_LAG) + {1'b0, read_tap} : 5'(2 * UPDATE_LAG);
    assign update_branch = slot_subfilter[0];
    assign update_used[0] = update_reading && read_tap < 4'(TAPS);
  end

  // Second sample of a product pair (five lanes)
  assign update_used[1] = LANES == 5 && update_reading && read_tap < 4'(TAPS - 1);

  // Lanes that take a correction in the MAC cycle now at the operand stage
  logic             operand_active;
  logic [3:0]       operand_cycle;
  logic [2:0]       operand_lane;
  logic             operand_update;
  logic             operand_update_next;
  logic [LANES-1:0] operand_lanes;

  assign operand_active = slot_frame && update_enable && frame_phase >= 4'd1
                          && frame_phase <= 4'(MAC_CYCLES);
  assign operand_cycle = frame_phase - 4'd1;
  assign operand_lane = update_lane(operand_cycle, slot_subfilter);
  assign operand_update = operand_active && operand_lane < 3'(LANES)
                          && update_tap(operand_cycle, slot_subfilter) < 4'(TAPS);
  assign operand_update_next = LANES == 5 && operand_update && operand_lane == 3'd0
                               && update_tap(operand_cycle, slot_subfilter) < 4'(TAPS - 1);

  always_comb begin
    operand_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 4) begin
        operand_lanes[lane] = operand_update && operand_lane == 3'(lane);
      end else begin
        operand_lanes[lane] = operand_update_next;
      end
    end
  end

  logic [LANES-1:0] product_lanes;
  logic [LANES-1:0] rounded_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_lanes <= '0;
      rounded_lanes <= '0;
      update_lanes <= '0;
    end else begin
      product_lanes <= operand_lanes;
      rounded_lanes <= product_lanes;
      update_lanes <= rounded_lanes;
    end
  end

  // Rounding constant of the shift
  logic [23:0] round_bit;

  always_comb begin
    round_bit = '0;
    if (step_shift != 5'd0) begin
      round_bit[step_shift - 5'd1] = 1'b1;
    end
  end

  update_product #(
    .SAMPLE_STAGE (SPARE_READS)
  ) u_product (
    .clk        (clk),
    .error      (error_operand),
    .sample     (update_sample),
    .round_bit  (round_bit),
    .step_shift (step_shift),
    .delta      (update_delta)
  );

  if (LANES == 5) begin : gen_second_product
    update_product #(
      .SAMPLE_STAGE (SPARE_READS)
    ) u_product_next (
      .clk        (clk),
      .error      (error_operand),
      .sample     (update_sample_next),
      .round_bit  (round_bit),
      .step_shift (step_shift),
      .delta      (update_delta_next)
    );
  end else begin : gen_one_product
    assign update_delta_next = '0;
  end

  // Snapshot: word i of every bank as read for symbol n+5+i, written to its
  // saved place in frame phase 4 of the following frame. The copy begins in
  // the slot whose update takes the error of the window end n.
  logic       snapshot_armed;
  logic [1:0] snapshot_subfilter;
  logic       copy_active;
  logic [2:0] copy_word;
  logic       snapshot_pending;
  logic [2:0] snapshot_word;
  logic       snapshot_write;
  logic       snapshot_clk;

  assign snapshot_write = snapshot_pending && frame_phase == 4'd3;

  // Idle between snapshots
  // The gate opens at every err_valid rather than at snapshot_start, to keep
  // the entry multiplexer of snapshot_start off the enable path.
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (err_valid | snapshot_armed | copy_active | snapshot_capture | snapshot_pending),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_armed <= 1'b0;
      snapshot_subfilter <= '0;
      copy_active <= 1'b0;
      copy_word <= '0;
      snapshot_capture <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_word <= '0;
      snapshot_taken <= 1'b0;
    end else begin
      if (err_valid && snapshot_start && !snapshot_armed && !copy_active && !snapshot_pending) begin
        snapshot_armed <= 1'b1;
        snapshot_subfilter <= error_subfilter;
      end else if (slot_start && snapshot_armed && next_subfilter == snapshot_subfilter) begin
        snapshot_armed <= 1'b0;
      snapshot_subfilter <= '0;
      end

      if (slot_start) begin
        if (snapshot_armed && next_subfilter == snapshot_subfilter) begin
          copy_active <= 1'b1;
          copy_word <= '0;
        end else if (copy_active && copy_word == 3'(TAP_WORDS - 1)) begin
          copy_active <= 1'b0;
        end else if (copy_active) begin
          copy_word <= copy_word + 3'd1;
        end
      end

      snapshot_capture <= slot_frame && copy_active && frame_phase == {copy_word, 1'b0} + 4'd2;
      if (snapshot_capture) begin
        snapshot_pending <= 1'b1;
        snapshot_word <= copy_word;
      end else if (snapshot_write) begin
        snapshot_pending <= 1'b0;
        if (snapshot_word == 3'(TAP_WORDS - 1)) begin
          snapshot_taken <= 1'b1;
        end
      end
    end
  end

  // Restore: read the saved words and write them back three cycles later.
  // The first read goes out in the cycle of restore_req so the last write
  // lands by frame phase 0 of the next frame.
  logic       restore_seen;
  logic       restore_go;
  logic [3:0] restore_step;
  logic [3:0] restore_index;

  assign restore_go = restore_req && !restore_seen;
  assign restore_index = restore_go ? 4'd0 : restore_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_seen <= 1'b0;
      restore_step <= '0;
    end else begin
      restore_seen <= restore_req;
      if (restore_go) begin
        restore_step <= 4'd1;
      end else if (restore_step == 4'd10) begin
        restore_step <= '0;
      end else if (restore_step != 4'd0) begin
        restore_step <= restore_step + 4'd1;
      end
    end
  end

  // Indirect tap access, issued the cycle after tap_req. The request fields
  // hold until tap_ack, so they are used as they come.
  logic       tap_seen;
  logic [2:0] tap_step;
  logic [5:0] tap_product;
  logic [2:0] tap_lane;
  logic [3:0] tap_cycle;

  assign tap_product = {tap_index, tap_subfilter};
  assign tap_lane = lane_of(tap_product);
  assign tap_cycle = cycle_of(tap_product);

  logic tap_clk;

  // Idle between accesses
  clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (tap_req | tap_seen | tap_ack | (tap_step != 3'd0)),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_seen <= 1'b0;
      tap_step <= '0;
      tap_ack <= 1'b0;
      tap_rdata <= '0;
    end else begin
      tap_seen <= tap_req;
      tap_ack <= 1'b0;
      if (tap_req && !tap_seen && tap_step == 3'd0) begin
        tap_step <= 3'd1;
      end else if (tap_step == 3'd1 && tap_write) begin
        tap_step <= '0;
        tap_ack <= 1'b1;
      end else if (tap_step == 3'd4) begin
        tap_step <= '0;
        tap_ack <= 1'b1;
        tap_rdata <= tap_cycle[0] ? lane_read_data[64 * int'(tap_lane) + 32 +: 32]
                                  : lane_read_data[64 * int'(tap_lane) +: 32];
      end else if (tap_step != 3'd0) begin
        tap_step <= tap_step + 3'd1;
      end
    end
  end

  // Start-up writes: zero every working and saved word, then the centre taps
  // of HH and VV
  logic [3:0] startup_step;
  logic [5:0] centre_product;
  logic [3:0] centre_cycle;

  assign startup_step = startup_count[3:0];
  assign centre_product = 6'(4 * CENTRE_TAP + (startup_step >= 4'd12 ? 3 : 0));
  assign centre_cycle = cycle_of(centre_product);

  // Bank requests, at most one kind per cycle
  logic startup_access;
  logic restore_access;
  logic tap_access;

  assign startup_access = startup && startup_count < 9'd14;
  assign restore_access = restore_go || restore_step != 4'd0;
  assign tap_access = tap_step == 3'd1;

  always_comb begin
    port_request = '0;
    port_write = 1'b0;
    port_address = '0;
    port_mask = '0;
    port_source = SOURCE_DATA;
    port_data = '0;
    if (startup_access) begin
      port_write = 1'b1;
      if (startup_step < 4'd10) begin
        port_request = '1;
        port_address = (startup_step < 4'd5) ? 6'(startup_step) : 6'(SAVED_BASE) + 6'(startup_step - 4'd5);
        port_mask = 2'b11;
      end else begin
        port_request[LANE_BITS'(lane_of(centre_product))] = 1'b1;
        port_address = {startup_step[0], 2'b00, centre_cycle[3:1]};
        port_mask = centre_cycle[0] ? 2'b10 : 2'b01;
        port_data = {16'd0, INIT_TAP};
      end
    end else if (restore_access) begin
      port_request = '1;
      case (restore_index)
        4'd0, 4'd1, 4'd2: begin
          port_address = 6'(SAVED_BASE) + 6'(restore_index);
        end
        4'd3, 4'd4, 4'd5: begin
          port_write = 1'b1;
          port_address = 6'(restore_index - 4'd3);
        end
        4'd6, 4'd7: begin
          port_address = 6'(SAVED_BASE) + 6'(restore_index - 4'd3);
        end
        4'd9, 4'd10: begin
          port_write = 1'b1;
          port_address = 6'(restore_index - 4'd6);
        end
        default: begin
          port_request = '0;
        end
      endcase
      port_mask = 2'b11;
      port_source = SOURCE_COPY;
    end else if (snapshot_write) begin
      port_request = '1;
      port_write = 1'b1;
      port_address = 6'(SAVED_BASE) + 6'(snapshot_word);
      port_mask = 2'b11;
      port_source = SOURCE_SNAPSHOT;
    end else if (tap_access) begin
      port_request[LANE_BITS'(tap_lane)] = 1'b1;
      port_write = tap_write;
      port_address = {tap_saved, 2'b00, tap_cycle[3:1]};
      port_mask = tap_cycle[0] ? 2'b10 : 2'b01;
      port_data = tap_wdata;
    end
  end

  // Request plan: restore and configuration only in frames without a slot in
  // progress, restore started by frame phase 1, no two kinds at once
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({startup_access, restore_access, snapshot_write, tap_access}));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    restore_go |-> frame_phase <= 4'd1 && !slot_frame && !slot_start);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    tap_req && !tap_seen |-> frame_phase <= 4'd10 && !slot_frame && !slot_start);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slot_start |-> !startup);

  // Snapshot start with the window end's error, which comes before slot n+5
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    snapshot_start |-> err_valid && !(slot_start && next_subfilter == error_subfilter));

  // Error of symbol n-5 in before slot n
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slot_start && slots_seen == 3'(UPDATE_LAG) |-> error_subfilter != next_subfilter || error_entry != slot_entry);

endmodule
