// Output queue of four places and the output register slice
module stream_out
  import grundy_xpic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        y_valid,
  input  logic [23:0] y1,
  input  logic [23:0] y2,
  input  logic        reply_valid,
  input  logic [47:0] reply_data,

  output logic [47:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        beat_sent
);

  localparam int QUEUE_DEPTH = 3;

  logic        push;
  logic [49:0] push_beat;
  logic [49:0] entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  count;
  logic        queue_empty;
  logic        output_free;
  logic        pop;
  logic        bypass;
  logic        output_load;
  logic        output_clk;
  logic [49:0] output_beat;

  // Incoming beat
  assign push = y_valid | reply_valid;
  assign push_beat = y_valid ? {BEAT_DATA, y2, y1} : {BEAT_READ, reply_data};

  // The output register takes a beat when it is empty or its beat leaves
  assign queue_empty = count == 2'd0;
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign pop = output_free & ~queue_empty;
  assign bypass = output_free & queue_empty & push;
  assign output_load = pop | bypass;

  // Queue entries
  // Every push writes the entry at the write pointer, even when the beat goes
  // straight to the output register, to keep m_axis_tready out of the entry
  // clock gates. Credits keep that entry free.
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [49:0] stored_beat;

    always_ff @(posedge entry_clk[index]) begin
      stored_beat <= push_beat;
    end

    assign entry[index] = stored_beat;
  end

  // Queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push & ~bypass) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push & ~bypass & ~pop) begin
        count <= count + 2'd1;
      end else if (pop & ~(push & ~bypass)) begin
        count <= count - 2'd1;
      end
    end
  end

  // Output register
  assign output_beat = queue_empty ? push_beat : entry[read_pointer];

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= BEAT_DATA;
      m_axis_tdata <= '0;
    end else begin
      m_axis_tuser <= output_beat[49:48];
      m_axis_tdata <= output_beat[47:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= output_load;
      end
      beat_sent <= m_axis_tvalid & m_axis_tready;
    end
  end

  // Queue checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> count != 2'(QUEUE_DEPTH));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ~(y_valid & reply_valid));

endmodule
