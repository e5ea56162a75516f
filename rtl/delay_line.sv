// Input sample line with the lanes' broadcast port and the update port
//
// The line holds the last LINE_DEPTH sample pairs in a circular buffer of
// flops, so sample s sits at position s mod LINE_DEPTH. Reads are addressed
// back from the last sample of the current symbol (2n+1), never from the write
// position, because the first sample of the next symbol can arrive while a
// slot is running. The broadcast port gives the lanes the samples of MAC cycle
// c in cycle c+4 after slot_start, where they go straight into the lanes'
// multipliers, and the update port returns one sample (two with five lanes)
// one cycle after tap_update names its offset.
module delay_line
  import grundy_xpic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Slot timing
  input  logic        slot_start,
  input  logic [3:0]  frame_phase,

  // Input samples
  input  logic        sample_valid,
  input  logic [19:0] sample_h,
  input  logic [19:0] sample_v,

  // Broadcast to the lanes
  output logic        mac_valid,
  output logic [3:0]  mac_cycle,
  output logic [19:0] mac_h,
  output logic [19:0] mac_v,
  output logic [19:0] mac_h_next,
  output logic [19:0] mac_v_next,

  // Update port
  input  logic [4:0]  update_offset,
  input  logic        update_branch,
  input  logic [1:0]  update_used,
  output logic [19:0] update_sample,
  output logic [19:0] update_sample_next
);

  localparam int DEPTH = line_depth_for(LANES);
  localparam int MAC_CYCLES = mac_cycles_for(LANES);
  localparam int INDEX_BITS = $clog2(DEPTH);

  // Offset of the first tap that a MAC cycle needs
  function automatic logic [4:0] first_tap(input logic [3:0] cycle);
    return 5'((int'(cycle) * LANES) / 4);
  endfunction

  function automatic logic [4:0] back(input logic [4:0] position, input logic [4:0] offset);
    logic [5:0] difference;
    difference = {1'b0, position} - {1'b0, offset};
    if (difference[5]) begin
      difference = difference + 6'(DEPTH);
    end
    return difference[4:0];
  endfunction

  // Write side
  logic [4:0] write_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
    end else if (sample_valid) begin
      write_position <= (write_position == 5'(DEPTH - 1)) ? '0 : write_position + 5'd1;
    end
  end

  // Samples before sample 0 read as zero, so the entries reset
  logic [39:0] entry [DEPTH];

  for (genvar position = 0; position < DEPTH; position++) begin : gen_entry
    logic        entry_clk;
    logic [39:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (sample_valid && write_position == 5'(position)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {sample_v, sample_h};
      end
    end

    assign entry[position] = stored;
  end

  // Last sample of the current symbol
  logic [4:0] symbol_base;
  logic       slot_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_base <= 5'(DEPTH - 1);
      slot_frame <= 1'b0;
    end else begin
      if (slot_start) begin
        symbol_base <= back(symbol_base, 5'(DEPTH - 2));
      end
      if (slot_start) begin
        slot_frame <= 1'b1;
      end else if (frame_phase == 4'd11) begin
        slot_frame <= 1'b0;
      end
    end
  end

  // Broadcast port, MAC cycle c read in frame phase c+3. The last cycle is
  // read in frame phase 0 of the next frame, which is still right because
  // symbol_base moves only at the end of a slot_start cycle.
  logic       mac_read;
  logic [3:0] read_cycle;
  logic [4:0] mac_position;

  assign mac_read = (slot_frame && frame_phase == 4'd3) || (mac_valid && mac_cycle != 4'(MAC_CYCLES - 1));
  assign read_cycle = mac_valid ? mac_cycle + 4'd1 : 4'd0;
  assign mac_position = back(symbol_base, first_tap(read_cycle));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_cycle <= '0;
    end else begin
      mac_valid <= mac_read;
      if (mac_read) begin
        mac_cycle <= read_cycle;
      end
    end
  end

  // Broadcast registers
  logic broadcast_clk;

  clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (mac_read),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    {mac_v, mac_h} <= entry[INDEX_BITS'(mac_position)];
  end

  // Update port, primed between slots with the next slot's first sample
  logic [4:0] update_position;
  logic [39:0] update_pair;

  assign update_position = back(symbol_base, update_offset);
  assign update_pair = entry[INDEX_BITS'(update_position)];

  always_ff @(posedge clk) begin
    update_sample <= update_branch ? update_pair[39:20] : update_pair[19:0];
  end

  // Samples written beyond the current symbol's last one
  logic [2:0] ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead + 3'(sample_valid) - (slot_start ? 3'd2 : 3'd0);
    end
  end

  // With three or five lanes a MAC cycle spans two taps, and with five the
  // update takes two taps in some cycles
  if (LANES == 4) begin : gen_one_tap
    assign mac_h_next = '0;
    assign mac_v_next = '0;
  end else begin : gen_two_taps
    logic [4:0] next_position;

    assign next_position = back(mac_position, 5'd1);

    always_ff @(posedge broadcast_clk) begin
      {mac_v_next, mac_h_next} <= entry[INDEX_BITS'(next_position)];
    end
  end

  if (LANES == 5) begin : gen_update_next
    logic [4:0] update_next_position;
    logic [39:0] update_next_pair;

    assign update_next_position = back(update_position, 5'd1);
    assign update_next_pair = entry[INDEX_BITS'(update_next_position)];

    always_ff @(posedge clk) begin
      update_sample_next <= update_branch ? update_next_pair[39:20] : update_next_pair[19:0];
    end
  end else begin : gen_update_single
    assign update_sample_next = '0;
  end

  // Every read that a product takes reaches back over fewer samples than the
  // line holds, counting those of the next symbol already written
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_used[0] |-> 6'(update_offset) + 6'(ahead) < 6'(DEPTH));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_used[1] |-> 6'(update_offset) + 6'd1 + 6'(ahead) < 6'(DEPTH));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mac_read |-> 6'(first_tap(read_cycle)) + 6'(LANES == 4 ? 0 : 1) + 6'(ahead) < 6'(DEPTH));

  // Only the last MAC cycle is read outside the slot's own frame, in frame
  // phase 0, before symbol_base can move
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mac_read && frame_phase < 4'd3 |-> frame_phase == 4'd0 && read_cycle == 4'(MAC_CYCLES - 1));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ahead <= 3'd2);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    slot_start |-> ahead + 3'(sample_valid) >= 3'd2);

endmodule
