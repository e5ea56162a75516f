module grundy_xpic #(
  // Lane count of the build: 4 unless GRUNDY_XPIC_LANES names another
`ifdef GRUNDY_XPIC_LANES
  parameter int LANES = `GRUNDY_XPIC_LANES
`else
  parameter int LANES = 4
`endif
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  // Receive stream
  input  logic [47:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Output stream
  output logic [47:0]  m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Transmit bus
  input  logic [127:0] tx_bus_in,
  output logic [127:0] tx_bus_out,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_tx_in,
  output logic         scan_tx_out
);

  // Resets
  logic rst_n;
  logic tx_sync_rst_n;

  reset_sync u_core_reset (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (rst_n)
  );

  reset_sync u_tx_reset (
    .clk          (tx_clk),
    .reset_n      (tx_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (tx_sync_rst_n)
  );

  // Unit signals
  logic        handshake;
  logic        sample_valid;
  logic [19:0] sample_h;
  logic [19:0] sample_v;
  logic        config_valid;
  logic        config_write;
  logic        config_read;
  logic [7:0]  config_address;
  logic [31:0] config_data;

  logic        startup;
  logic [8:0]  startup_count;
  logic [3:0]  frame_phase;
  logic        slot_start;
  logic [31:0] symbol_count;
  logic        symbol_done;
  logic        beat_sent;
  logic        cfg_go;
  logic        cfg_done;

  logic        adapt_en;
  logic        decorr_en;
  logic [4:0]  cma_shift;
  logic [4:0]  dd_shift;
  logic [4:0]  penalty_shift;
  logic [15:0] penalty_floor;
  logic [15:0] modulus;
  logic [19:0] conv_threshold;
  logic [19:0] loss_threshold;
  logic        restore_req;
  logic        restart_req;

  logic        tap_req;
  logic        tap_write;
  logic        tap_saved;
  logic [1:0]  tap_subfilter;
  logic [3:0]  tap_index;
  logic [31:0] tap_wdata;
  logic        tap_ack;
  logic [31:0] tap_rdata;
  logic        corr_req;
  logic        corr_write;
  logic [3:0]  corr_address;
  logic [31:0] corr_wdata;
  logic        corr_ack;
  logic [31:0] corr_rdata;

  logic [1:0]  mode_dd;
  logic [19:0] window_error1;
  logic [19:0] window_error2;
  logic        snapshot_taken;
  logic        reply_valid;
  logic [47:0] reply_data;

  logic        y_valid;
  logic [23:0] y1;
  logic [23:0] y2;
  logic        err_valid;
  logic [23:0] err1;
  logic [23:0] err2;
  logic        err_cma1;
  logic        err_cma2;
  logic        snapshot_start;
  logic        mac_valid;
  logic [3:0]  mac_cycle;
  logic [19:0] mac_h;
  logic [19:0] mac_v;
  logic [19:0] mac_h_next;
  logic [19:0] mac_v_next;
  logic [4:0]  update_offset;
  logic        update_branch;
  logic [1:0]  update_used;
  logic [19:0] update_sample;
  logic [19:0] update_sample_next;

  logic [LANES-1:0]    port_request;
  logic                port_write;
  logic [5:0]          port_address;
  logic [1:0]          port_mask;
  logic [1:0]          port_source;
  logic [31:0]         port_data;
  logic                snapshot_capture;
  logic [LANES-1:0]    update_lanes;
  logic [33:0]         update_delta;
  logic [33:0]         update_delta_next;
  logic [64*LANES-1:0] lane_read_data;
  logic [81*LANES-1:0] lane_products;

  logic        penalty_valid;
  logic        penalty_output;
  logic [23:0] penalty;
  logic        correlation_done;
  logic [7:0]  symbol_position;

  // Receive stream and control
  stream_in u_stream_in (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .handshake      (handshake),
    .sample_valid   (sample_valid),
    .sample_h       (sample_h),
    .sample_v       (sample_v),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_read    (config_read),
    .config_address (config_address),
    .config_data    (config_data)
  );

  slot_control u_slot_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .handshake     (handshake),
    .sample_valid  (sample_valid),
    .config_valid  (config_valid),
    .config_read   (config_read),
    .s_axis_tready (s_axis_tready),
    .startup       (startup),
    .startup_count (startup_count),
    .frame_phase   (frame_phase),
    .slot_start    (slot_start),
    .symbol_count  (symbol_count),
    .symbol_done   (symbol_done),
    .beat_sent     (beat_sent),
    .cfg_go        (cfg_go),
    .cfg_done      (cfg_done)
  );

  config_regs #(
    .LANES (LANES)
  ) u_config_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_go         (cfg_go),
    .cfg_done       (cfg_done),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .adapt_en       (adapt_en),
    .decorr_en      (decorr_en),
    .cma_shift      (cma_shift),
    .dd_shift       (dd_shift),
    .penalty_shift  (penalty_shift),
    .penalty_floor  (penalty_floor),
    .modulus        (modulus),
    .conv_threshold (conv_threshold),
    .loss_threshold (loss_threshold),
    .restore_req    (restore_req),
    .restart_req    (restart_req),
    .tap_req        (tap_req),
    .tap_write      (tap_write),
    .tap_saved      (tap_saved),
    .tap_subfilter  (tap_subfilter),
    .tap_index      (tap_index),
    .tap_wdata      (tap_wdata),
    .tap_ack        (tap_ack),
    .tap_rdata      (tap_rdata),
    .corr_req       (corr_req),
    .corr_write     (corr_write),
    .corr_address   (corr_address),
    .corr_wdata     (corr_wdata),
    .corr_ack       (corr_ack),
    .corr_rdata     (corr_rdata),
    .mode_dd        (mode_dd),
    .window_error1  (window_error1),
    .window_error2  (window_error2),
    .snapshot_taken (snapshot_taken),
    .symbol_count   (symbol_count),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  // Symbol datapath
  delay_line #(
    .LANES (LANES)
  ) u_delay_line (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_start         (slot_start),
    .frame_phase        (frame_phase),
    .sample_valid       (sample_valid),
    .sample_h           (sample_h),
    .sample_v           (sample_v),
    .mac_valid          (mac_valid),
    .mac_cycle          (mac_cycle),
    .mac_h              (mac_h),
    .mac_v              (mac_v),
    .mac_h_next         (mac_h_next),
    .mac_v_next         (mac_v_next),
    .update_offset      (update_offset),
    .update_branch      (update_branch),
    .update_used        (update_used),
    .update_sample      (update_sample),
    .update_sample_next (update_sample_next)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mac_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_mac_lane (
      .clk               (core_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .slot_start        (slot_start),
      .frame_phase       (frame_phase),
      .mac_valid         (mac_valid),
      .mac_cycle         (mac_cycle),
      .mac_h             (mac_h),
      .mac_v             (mac_v),
      .mac_h_next        (mac_h_next),
      .mac_v_next        (mac_v_next),
      .port_request      (port_request[lane]),
      .port_write        (port_write),
      .port_address      (port_address),
      .port_mask         (port_mask),
      .port_source       (port_source),
      .port_data         (port_data),
      .snapshot_capture  (snapshot_capture),
      .update_now        (update_lanes[lane]),
      .update_delta      (update_delta),
      .update_delta_next (update_delta_next),
      .read_data         (lane_read_data[64*lane +: 64]),
      .products          (lane_products[81*lane +: 81])
    );
  end

  combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mac_valid     (mac_valid),
    .mac_cycle     (mac_cycle),
    .lane_products (lane_products),
    .y_valid       (y_valid),
    .y1            (y1),
    .y2            (y2)
  );

  tap_update #(
    .LANES (LANES)
  ) u_tap_update (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .startup            (startup),
    .startup_count      (startup_count),
    .slot_start         (slot_start),
    .frame_phase        (frame_phase),
    .err_valid          (err_valid),
    .err1               (err1),
    .err2               (err2),
    .err_cma1           (err_cma1),
    .err_cma2           (err_cma2),
    .snapshot_start     (snapshot_start),
    .adapt_en           (adapt_en),
    .cma_shift          (cma_shift),
    .dd_shift           (dd_shift),
    .tap_req            (tap_req),
    .tap_write          (tap_write),
    .tap_saved          (tap_saved),
    .tap_subfilter      (tap_subfilter),
    .tap_index          (tap_index),
    .tap_wdata          (tap_wdata),
    .tap_ack            (tap_ack),
    .tap_rdata          (tap_rdata),
    .restore_req        (restore_req),
    .snapshot_taken     (snapshot_taken),
    .update_offset      (update_offset),
    .update_branch      (update_branch),
    .update_used        (update_used),
    .update_sample      (update_sample),
    .update_sample_next (update_sample_next),
    .port_request       (port_request),
    .port_write         (port_write),
    .port_address       (port_address),
    .port_mask          (port_mask),
    .port_source        (port_source),
    .port_data          (port_data),
    .snapshot_capture   (snapshot_capture),
    .update_lanes       (update_lanes),
    .update_delta       (update_delta),
    .update_delta_next  (update_delta_next),
    .lane_read_data     (lane_read_data)
  );

  // Error and decorrelation loop
  error_unit u_error_unit (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .startup          (startup),
    .y_valid          (y_valid),
    .y1               (y1),
    .y2               (y2),
    .modulus          (modulus),
    .conv_threshold   (conv_threshold),
    .loss_threshold   (loss_threshold),
    .restart_req      (restart_req),
    .penalty_valid    (penalty_valid),
    .penalty_output   (penalty_output),
    .penalty          (penalty),
    .correlation_done (correlation_done),
    .symbol_position  (symbol_position),
    .err_valid        (err_valid),
    .err1             (err1),
    .err2             (err2),
    .err_cma1         (err_cma1),
    .err_cma2         (err_cma2),
    .snapshot_start   (snapshot_start),
    .symbol_done      (symbol_done),
    .mode_dd          (mode_dd),
    .window_error1    (window_error1),
    .window_error2    (window_error2)
  );

  decorrelator u_decorrelator (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .startup          (startup),
    .startup_count    (startup_count),
    .y_valid          (y_valid),
    .y1               (y1),
    .y2               (y2),
    .symbol_position  (symbol_position),
    .decorr_en        (decorr_en),
    .penalty_shift    (penalty_shift),
    .penalty_floor    (penalty_floor),
    .corr_req         (corr_req),
    .corr_write       (corr_write),
    .corr_address     (corr_address),
    .corr_wdata       (corr_wdata),
    .corr_ack         (corr_ack),
    .corr_rdata       (corr_rdata),
    .penalty_valid    (penalty_valid),
    .penalty_output   (penalty_output),
    .penalty          (penalty),
    .correlation_done (correlation_done)
  );

  // Output stream
  stream_out u_stream_out (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .y_valid       (y_valid),
    .y1            (y1),
    .y2            (y2),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .beat_sent     (beat_sent)
  );

  // Transmit bus
  tx_bus_pipe u_tx_bus_pipe (
    .clk        (tx_clk),
    .rst_n      (tx_sync_rst_n),
    .tx_bus_in  (tx_bus_in),
    .tx_bus_out (tx_bus_out)
  );

  // Scan chains are stitched after placement
  logic [8:0] unused_scan_in;

  assign unused_scan_in = {scan_tx_in, scan_in};
  assign scan_out = '0;
  assign scan_tx_out = 1'b0;

  // Stream protocol at the ports
  // A core reset may drop a stalled beat. The check is disabled by rst_n, since
  // a pin pulse over one clock edge has ended before the port flops see it.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    m_axis_tvalid & ~m_axis_tready |=> m_axis_tvalid & $stable(m_axis_tdata) & $stable(m_axis_tuser));

  assert property (@(posedge core_clk)
    startup |-> ~s_axis_tready & ~m_axis_tvalid);

  // Error arrival
  // A slot's penalties come 28 and 29 clocks after it starts, and an error
  // goes to the tap update only with a penalty, so it arrives at most 29
  // clocks after the slot of symbol m+2 starts, ahead of slot m+5.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    penalty_valid & ~penalty_output |-> $past(slot_start, 28));

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    penalty_valid & penalty_output |-> $past(slot_start, 29));

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    err_valid |-> penalty_valid);

`ifndef SYNTHESIS
  // Subfilter count (design review R37)
  // The error unit keeps its own copy of the tap update's count of the
  // subfilter whose error is stored. Each advances once a symbol: the tap
  // update's at err_valid, the copy after output 2's penalty, which is in the
  // same clock or one penalty later. At every err_valid both still hold the
  // symbol's count, so they must be equal there.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    err_valid |-> u_error_unit.kept_subfilter == u_tap_update.error_subfilter);
`endif

endmodule
