// Start-up, the 12-clock frame, the receive ready and the order of
// configuration against symbols. After start-up the frame counter runs without
// pause and a frame becomes a symbol slot when a last sample was taken in the
// last two cycles of the frame before. Ready is one registered signal for every
// beat type and needs a free output place, and a configuration beat is carried
// out at the start of an idle frame once every earlier symbol has left the loop.
module slot_control
  import grundy_xpic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        handshake,
  input  logic        sample_valid,
  input  logic        config_valid,
  input  logic        config_read,
  output logic        s_axis_tready,

  output logic        startup,
  output logic [8:0]  startup_count,
  output logic [3:0]  frame_phase,
  output logic        slot_start,
  output logic [31:0] symbol_count,

  input  logic        symbol_done,
  input  logic        beat_sent,

  output logic        cfg_go,
  input  logic        cfg_done
);

  localparam logic [8:0] STARTUP_LAST = 9'(STARTUP_CYCLES - 1);
  localparam logic [3:0] FRAME_LAST = 4'(SLOT_CYCLES - 1);
  localparam logic [2:0] OUTPUT_PLACES = 3'd4;

  logic       startup_end;
  logic       first_held;
  logic       last_sample;
  logic       slot_pending;
  logic [1:0] in_flight;
  logic [2:0] reserved;
  logic [2:0] reserved_next;
  logic       reserve;
  logic       cfg_waiting;
  logic       cfg_active;
  logic       waiting_next;
  logic       first_held_next;
  logic       last_window;
  logic       ready_next;

  // Start-up
  // The gate also opens during reset, so that startup takes its reset value
  // at the first clock edge of a simulation that starts with the reset low.
  logic startup_clk;

  assign startup_end = startup & (startup_count == STARTUP_LAST);

  clock_gate u_startup_gate (
    .clk       (clk),
    .enable    (~rst_n | startup),
    .scan_en   (scan_en),
    .gated_clk (startup_clk)
  );

  always_ff @(posedge startup_clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 1'b1;
      startup_count <= '0;
    end else if (startup_end) begin
      startup <= 1'b0;
      startup_count <= '0;
    end else begin
      startup_count <= startup_count + 9'd1;
    end
  end

  // Frame counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
    end else if (!startup) begin
      if (frame_phase == FRAME_LAST) begin
        frame_phase <= '0;
      end else begin
        frame_phase <= frame_phase + 4'd1;
      end
    end
  end

  // Sample pairing by alternation
  assign last_sample = sample_valid & first_held;
  assign first_held_next = first_held ^ sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else begin
      first_held <= first_held_next;
    end
  end

  // Symbol slot
  // A last sample taken in frame phase 11 reaches the slice in phase 0, so
  // its slot starts in the same cycle; one taken in phase 10 waits a clock.
  assign slot_start = ~startup & (frame_phase == 4'd0) & (slot_pending | last_sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
    end else if (frame_phase == 4'd0) begin
      slot_pending <= 1'b0;
    end else if (last_sample) begin
      slot_pending <= 1'b1;
    end
  end

  // Symbols computed since start-up
  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (slot_start),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  // Symbols between slot start and the end of the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (slot_start & ~symbol_done) begin
      in_flight <= in_flight + 2'd1;
    end else if (symbol_done & ~slot_start) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  // Output places
  assign reserve = last_sample | (config_valid & config_read);

  always_comb begin
    reserved_next = reserved;
    if (reserve & ~beat_sent) begin
      reserved_next = reserved + 3'd1;
    end else if (beat_sent & ~reserve) begin
      reserved_next = reserved - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // Configuration order
  assign waiting_next = (cfg_waiting | config_valid) & ~cfg_done;

  assign cfg_go = (cfg_waiting | config_valid) & ~cfg_active & ~startup
                & (frame_phase == 4'd0) & ~slot_pending & ~last_sample
                & (in_flight == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_waiting <= 1'b0;
      cfg_active <= 1'b0;
    end else begin
      cfg_waiting <= waiting_next;
      if (cfg_done) begin
        cfg_active <= 1'b0;
      end else if (cfg_go) begin
        cfg_active <= 1'b1;
      end
    end
  end

  // Receive ready
  // The beat type of a handshake is known only once it sits in the slice, so
  // ready drops for the cycle after every handshake and the next value is
  // formed from the decoded beat.
  assign last_window = ~startup & (frame_phase == FRAME_LAST - 4'd2 | frame_phase == FRAME_LAST - 4'd1);

  assign ready_next = ~handshake & ~(startup & ~startup_end) & ~waiting_next
                    & (reserved_next != OUTPUT_PLACES)
                    & (~first_held_next | last_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Credit and order checks
  assert property (@(posedge clk)
    reserve & ~beat_sent |-> reserved != OUTPUT_PLACES);

  assert property (@(posedge clk)
    beat_sent & ~reserve |-> reserved != 3'd0);

  assert property (@(posedge clk)
    slot_start |-> reserved_next != 3'd0);

  assert property (@(posedge clk)
    last_sample |-> frame_phase == FRAME_LAST | frame_phase == 4'd0);

  assert property (@(posedge clk)
    slot_start & ~symbol_done |-> in_flight != 2'd3);

  assert property (@(posedge clk)
    symbol_done |-> in_flight != 2'd0);

  assert property (@(posedge clk)
    cfg_done |-> cfg_active);

endmodule
