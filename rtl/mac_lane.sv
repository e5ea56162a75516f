// One lane of the butterfly: its tap bank and one complex multiplier
//
// In a symbol slot the lane reads its five tap words in frame phases 1, 3, 5,
// 7 and 9 and multiplies one tap per cycle with the broadcast sample, so MAC
// cycle c has its operands in cycle c+4 after slot_start and its product in
// c+5, where the combiner adds it to its output. When tap_update marks a tap
// for adaptation, the lane subtracts the correction from the tap it has just
// used and writes the word back in frame phase 6, 8, 10, 0 or 2. Every other bank access (snapshot, restore,
// configuration, start-up) is requested by tap_update one cycle ahead.
module mac_lane
  import grundy_xpic_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Slot timing
  input  logic        slot_start,
  input  logic [3:0]  frame_phase,

  // Sample broadcast
  input  logic        mac_valid,
  input  logic [3:0]  mac_cycle,
  input  logic [19:0] mac_h,
  input  logic [19:0] mac_v,
  input  logic [19:0] mac_h_next,
  input  logic [19:0] mac_v_next,

  // Bank requests from tap_update
  input  logic        port_request,
  input  logic        port_write,
  input  logic [5:0]  port_address,
  input  logic [1:0]  port_mask,
  input  logic [1:0]  port_source,
  input  logic [31:0] port_data,
  input  logic        snapshot_capture,

  // Tap correction of the current MAC cycle; with five lanes lane 4 takes
  // the second one
  input  logic        update_now,
  input  logic [33:0] update_delta,
  input  logic [33:0] update_delta_next,

  output logic [63:0] read_data,
  output logic [80:0] products
);

  localparam int TAPS = taps_for(LANES);
  localparam int MAC_CYCLES = mac_cycles_for(LANES);

  localparam logic [1:0] SOURCE_DATA = 2'd0;
  localparam logic [1:0] SOURCE_COPY = 2'd1;
  localparam logic [1:0] SOURCE_SNAPSHOT = 2'd2;

  // Product p = c * LANES + LANE of MAC cycle c, for tap p / 4 of subfilter
  // p mod 4. A sample source that serves every MAC cycle gets all ones, so no
  // cycle decode sits in front of the multipliers at four lanes.
  function automatic logic [15:0] cycles_where(input int what);
    logic [15:0] mask;
    logic [15:0] every;
    int product;
    mask = '0;
    every = '0;
    for (int cycle = 0; cycle < MAC_CYCLES; cycle++) begin
      product = cycle * LANES + LANE;
      every[cycle] = 1'b1;
      if (product < 4 * TAPS) begin
        case (what)
          0: mask[cycle] = (product % 4) % 2 == 1;
          default: mask[cycle] = product / 4 != (cycle * LANES) / 4;
        endcase
      end
    end
    return (mask == every) ? '1 : mask;
  endfunction

  localparam logic [15:0] FROM_V = cycles_where(0);
  localparam logic [15:0] FROM_NEXT_TAP = cycles_where(1);

  // Saturation of an adapted tap rail
  function automatic logic [15:0] adapt(input logic [15:0] tap, input logic [16:0] delta);
    logic signed [17:0] difference;
    difference = 18'(signed'(tap)) - 18'(signed'(delta));
    if (difference > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (difference < -18'sd32767) begin
      return 16'h8001;
    end
    return difference[15:0];
  endfunction

  // Slot frame
  logic slot_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_frame <= 1'b0;
    end else if (slot_start) begin
      slot_frame <= 1'b1;
    end else if (frame_phase == 4'd11) begin
      slot_frame <= 1'b0;
    end
  end

  // Operand stage, MAC cycle c in cycle c+4, when the delay line's broadcast
  // holds its samples. The macro keeps its output until its next read (the
  // wrapper holds its read enable low for writes), so read_data still holds a
  // word in the cycle after it arrives and the high half is taken from there.
  logic [19:0] sample_operand;
  logic [31:0] tap_operand;
  logic        read_valid;

  always_comb begin
    case ({FROM_NEXT_TAP[mac_cycle], FROM_V[mac_cycle]})
      2'b00: sample_operand = mac_h;
      2'b01: sample_operand = mac_v;
      2'b10: sample_operand = mac_h_next;
      default: sample_operand = mac_v_next;
    endcase
  end

  always_ff @(posedge clk) begin
    tap_operand <= read_valid ? read_data[31:0] : read_data[63:32];
  end

  // Complex product from three real products. With tap a + jb and sample
  // c + jd, the real part ac - bd is k1 - k2 and the imaginary part ad + bc is
  // k1 + k3, exactly. Each product fits 27 bits for every operand value.
  logic signed [15:0] tap_real;
  logic signed [15:0] tap_imag;
  logic signed [9:0]  sample_real;
  logic signed [9:0]  sample_imag;
  logic signed [26:0] product_k1;
  logic signed [26:0] product_k2;
  logic signed [26:0] product_k3;

  assign tap_real = tap_operand[15:0];
  assign tap_imag = tap_operand[31:16];
  assign sample_real = sample_operand[9:0];
  assign sample_imag = sample_operand[19:10];

  always_ff @(posedge clk) begin
    product_k1 <= tap_real * (11'(sample_real) + 11'(sample_imag));
    product_k2 <= sample_imag * (17'(tap_real) + 17'(tap_imag));
    product_k3 <= sample_real * (17'(tap_imag) - 17'(tap_real));
  end

  assign products = {product_k3, product_k2, product_k1};

  // Tap adaptation on the operand stage, both halves written after the odd
  // cycle. The even cycle's tap waits in the low half of bank_data.
  logic [33:0] delta;
  logic [31:0] adapted_tap;
  logic        adapt_low_half;

  assign delta = (LANE == 4) ? update_delta_next : update_delta;
  assign adapted_tap = {adapt(tap_operand[31:16], delta[33:17]),
                        adapt(tap_operand[15:0], delta[16:0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_low_half <= 1'b0;
    end else begin
      adapt_low_half <= update_now;
    end
  end

  // Bank port, one access per cycle
  logic       mac_read_next;
  logic       update_write_next;
  logic       bank_enable;
  logic       bank_write;
  logic [5:0] bank_address;
  logic [1:0] bank_mask;
  logic [63:0] bank_data;
  logic       mac_read;
  logic       mac_read_delayed;
  logic       snapshot_write;

  assign mac_read_next = (slot_start || slot_frame) && !frame_phase[0] && frame_phase <= 4'd8;
  assign update_write_next = mac_valid && mac_cycle[0] && (update_now || adapt_low_half);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      bank_address <= '0;
      bank_mask <= '0;
      mac_read <= 1'b0;
      mac_read_delayed <= 1'b0;
      read_valid <= 1'b0;
      snapshot_write <= 1'b0;
    end else begin
      bank_enable <= mac_read_next || update_write_next || port_request;
      bank_write <= update_write_next || (port_request && port_write);
      if (mac_read_next) begin
        bank_address <= {3'b000, frame_phase[3:1]};
      end else if (update_write_next) begin
        bank_address <= {3'b000, mac_cycle[3:1]};
      end else begin
        bank_address <= port_address;
      end
      bank_mask <= update_write_next ? {update_now, adapt_low_half} : port_mask;
      mac_read <= mac_read_next;
      mac_read_delayed <= mac_read;
      read_valid <= mac_read_delayed;
      snapshot_write <= port_request && port_write && port_source == SOURCE_SNAPSHOT;
    end
  end

  // Snapshot word, held from its MAC read to its write in the next frame
  logic        snapshot_clk;
  logic [63:0] snapshot_word;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_word <= read_data;
  end

  // Write data. The low half of bank_data takes the adapted tap in every
  // cycle that issues no write, so it holds the even cycle's tap when the odd
  // cycle issues the update write. That half is gated with the registered
  // write on its way to the macro, to keep the data pins at zero whenever the
  // bank is not written.
  logic select_update;
  logic select_data;
  logic select_copy;
  logic select_snapshot;
  logic write_next;

  assign select_update = update_write_next;
  assign select_data = port_request && port_write && port_source == SOURCE_DATA;
  assign select_copy = port_request && port_write && port_source == SOURCE_COPY;
  assign select_snapshot = port_request && port_write && port_source == SOURCE_SNAPSHOT;
  assign write_next = update_write_next || (port_request && port_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data <= '0;
    end else begin
      bank_data[63:32] <= ({32{select_update}} & adapted_tap)
                        | ({32{select_data}} & port_data)
                        | ({32{select_copy}} & read_data[63:32])
                        | ({32{select_snapshot}} & snapshot_word[63:32]);
      if (!write_next) begin
        bank_data[31:0] <= adapted_tap;
      end else if (!select_update) begin
        bank_data[31:0] <= ({32{select_data}} & port_data)
                         | ({32{select_copy}} & read_data[31:0])
                         | ({32{select_snapshot}} & snapshot_word[31:0]);
      end
    end
  end

  sram_64x64 u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data ({bank_data[63:32], bank_data[31:0] & {32{bank_write}}}),
    .write_mask ({{32{bank_mask[1]}}, {32{bank_mask[0]}}}),
    .read_data  (read_data)
  );

  // Port plan: MAC reads in phases 1 to 9, update writes in 6, 8, 10, 0 and 2,
  // snapshot writes in 4, everything else in frames without a slot
  logic update_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_write <= 1'b0;
    end else begin
      update_write <= update_write_next;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({mac_read_next, update_write_next, port_request}));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mac_read |-> frame_phase[0] && frame_phase <= 4'd9);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_write |-> !frame_phase[0] && frame_phase != 4'd4);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    snapshot_write |-> frame_phase == 4'd4);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_write |=> !update_write);

  // The cycle before an update write issues no write, so bank_data holds the
  // even cycle's adapted tap
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_write_next |-> !bank_write);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    port_request && !(port_write && port_source == SOURCE_SNAPSHOT) |-> !slot_frame && !slot_start);

endmodule
