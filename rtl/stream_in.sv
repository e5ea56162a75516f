// Receive stream register slice and beat type decode
module stream_in
  import grundy_xpic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  output logic        handshake,

  output logic        sample_valid,
  output logic [19:0] sample_h,
  output logic [19:0] sample_v,

  output logic        config_valid,
  output logic        config_write,
  output logic        config_read,
  output logic [7:0]  config_address,
  output logic [31:0] config_data
);

  logic        beat_valid;
  logic [1:0]  beat_type;
  logic [47:0] beat_data;

  // The handshake is the only logic between the ports and the slice
  assign handshake = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_type <= BEAT_SPARE;
    end else begin
      beat_valid <= handshake;
      if (handshake) begin
        beat_type <= s_axis_tuser;
      end
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (handshake),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      beat_data <= s_axis_tdata;
    end
  end

  // Type decode
  assign sample_valid = beat_valid & (beat_type == BEAT_DATA);
  assign sample_h = beat_data[19:0];
  assign sample_v = beat_data[39:20];

  // A configuration beat stays in the slice until it has been carried out,
  // because ready is held low until then
  assign config_valid = beat_valid & (beat_type == BEAT_WRITE | beat_type == BEAT_READ);
  assign config_write = beat_type == BEAT_WRITE;
  assign config_read = beat_type == BEAT_READ;
  assign config_address = beat_data[47:40];
  assign config_data = beat_data[31:0];

endmodule
