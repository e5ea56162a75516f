// Configuration and status registers, the indirect tap and correlation access,
// and the reply to every read. Slot control raises cfg_go in an idle frame for
// the beat held in the input slice. Plain registers are written or read in that
// cycle, while tap and correlation words go through a request that is held until
// its acknowledge. cfg_done follows once the access and any reply are complete.
module config_regs
  import grundy_xpic_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_go,
  output logic        cfg_done,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_data,

  output logic        adapt_en,
  output logic        decorr_en,
  output logic [4:0]  cma_shift,
  output logic [4:0]  dd_shift,
  output logic [4:0]  penalty_shift,
  output logic [15:0] penalty_floor,
  output logic [15:0] modulus,
  output logic [19:0] conv_threshold,
  output logic [19:0] loss_threshold,

  output logic        restore_req,
  output logic        restart_req,

  output logic        tap_req,
  output logic        tap_write,
  output logic        tap_saved,
  output logic [1:0]  tap_subfilter,
  output logic [3:0]  tap_index,
  output logic [31:0] tap_wdata,
  input  logic        tap_ack,
  input  logic [31:0] tap_rdata,

  output logic        corr_req,
  output logic        corr_write,
  output logic [3:0]  corr_address,
  output logic [31:0] corr_wdata,
  input  logic        corr_ack,
  input  logic [31:0] corr_rdata,

  input  logic [1:0]  mode_dd,
  input  logic [19:0] window_error1,
  input  logic [19:0] window_error2,
  input  logic        snapshot_taken,
  input  logic [31:0] symbol_count,

  output logic        reply_valid,
  output logic [47:0] reply_data
);

  localparam int TAPS = taps_for(LANES);

  // Addresses
  localparam logic [7:0] ADDRESS_VERSION = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STEP = 8'h02;
  localparam logic [7:0] ADDRESS_MODULUS = 8'h03;
  localparam logic [7:0] ADDRESS_CONV_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDRESS_LOSS_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS = 8'h07;
  localparam logic [7:0] ADDRESS_WINDOW_ERROR1 = 8'h08;
  localparam logic [7:0] ADDRESS_WINDOW_ERROR2 = 8'h09;
  localparam logic [7:0] ADDRESS_SYMBOL_COUNT = 8'h0A;
  localparam logic [7:0] ADDRESS_PENALTY_FLOOR = 8'h0C;
  localparam logic [3:0] CORRELATION_WORDS = 4'd10;

  // Reset values
  localparam logic [1:0]  CONTROL_RESET = 2'h3;
  localparam logic [4:0]  CMA_SHIFT_RESET = 5'd13;
  localparam logic [4:0]  DD_SHIFT_RESET = 5'd10;
  localparam logic [4:0]  PENALTY_SHIFT_RESET = 5'd15;
  localparam logic [15:0] MODULUS_RESET = 16'd2435;
  localparam logic [19:0] CONV_THRESHOLD_RESET = 20'd15200;
  localparam logic [19:0] LOSS_THRESHOLD_RESET = 20'd16000;

  localparam logic [31:0] VERSION_WORD = {16'h5850, 8'(LANES), 8'(TAPS)};

  logic        tap_access;
  logic        corr_access;
  logic        register_go;
  logic        register_write;
  logic        indirect_done;
  logic        reply_load;
  logic [31:0] register_word;
  logic [31:0] reply_word;

  logic        load_control;
  logic        load_step;
  logic        load_modulus;
  logic        load_conv;
  logic        load_loss;
  logic        control_clk;
  logic        step_clk;
  logic        modulus_clk;
  logic        conv_clk;
  logic        loss_clk;
  logic        reply_clk;

  // Address decode
  assign tap_access = (config_address[7:6] == 2'b01 | config_address[7:6] == 2'b10)
                    & (config_address[3:0] < 4'(TAPS));
  assign corr_access = (config_address[7:4] == 4'hC) & (config_address[3:0] < CORRELATION_WORDS);
  assign register_go = cfg_go & ~tap_access & ~corr_access;

  // Indirect access fields come straight from the held beat
  assign tap_write = config_write;
  assign tap_saved = config_address[7];
  assign tap_subfilter = config_address[5:4];
  assign tap_index = config_address[3:0];
  assign tap_wdata = config_data;
  assign corr_write = config_write;
  assign corr_address = config_address[3:0];
  assign corr_wdata = config_data;

  // Writable registers, each on its own gated clock
  // The gates also open during reset, so the registers take their reset
  // values in a simulator that starts with the reset already low.
  assign register_write = register_go & config_write;
  assign load_control = ~rst_n | (register_write & (config_address == ADDRESS_CONTROL));
  assign load_step = ~rst_n | (register_write & (config_address == ADDRESS_STEP));
  assign load_modulus = ~rst_n | (register_write & (config_address == ADDRESS_MODULUS));
  assign load_conv = ~rst_n | (register_write & (config_address == ADDRESS_CONV_THRESHOLD));
  assign load_loss = ~rst_n | (register_write & (config_address == ADDRESS_LOSS_THRESHOLD));

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (load_control),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (load_step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  clock_gate u_modulus_gate (
    .clk       (clk),
    .enable    (load_modulus),
    .scan_en   (scan_en),
    .gated_clk (modulus_clk)
  );

  clock_gate u_conv_gate (
    .clk       (clk),
    .enable    (load_conv),
    .scan_en   (scan_en),
    .gated_clk (conv_clk)
  );

  clock_gate u_loss_gate (
    .clk       (clk),
    .enable    (load_loss),
    .scan_en   (scan_en),
    .gated_clk (loss_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en <= CONTROL_RESET[0];
      decorr_en <= CONTROL_RESET[1];
    end else begin
      adapt_en <= config_data[0];
      decorr_en <= config_data[1];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cma_shift <= CMA_SHIFT_RESET;
      dd_shift <= DD_SHIFT_RESET;
      penalty_shift <= PENALTY_SHIFT_RESET;
    end else begin
      cma_shift <= config_data[4:0];
      dd_shift <= config_data[12:8];
      penalty_shift <= config_data[20:16];
    end
  end

  always_ff @(posedge modulus_clk or negedge rst_n) begin
    if (!rst_n) begin
      modulus <= MODULUS_RESET;
    end else begin
      modulus <= config_data[15:0];
    end
  end

  always_ff @(posedge conv_clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_threshold <= CONV_THRESHOLD_RESET;
    end else begin
      conv_threshold <= config_data[19:0];
    end
  end

  always_ff @(posedge loss_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_threshold <= LOSS_THRESHOLD_RESET;
    end else begin
      loss_threshold <= config_data[19:0];
    end
  end

  // Penalty floor. Its load enable is on the data side, so the register holds
  // its value through every other beat that the configuration bus carries.
  // A RESTART beat clears it as a write of 0 in its place would.
  logic load_floor;
  logic restart_beat;
  logic floor_clk;

  assign load_floor = register_write & (config_address == ADDRESS_PENALTY_FLOOR);
  assign restart_beat = register_write & (config_address == ADDRESS_COMMAND) & config_data[1];

  clock_gate u_floor_gate (
    .clk       (clk),
    .enable    (~rst_n | load_floor | restart_beat),
    .scan_en   (scan_en),
    .gated_clk (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty_floor <= '0;
    end else if (restart_beat) begin
      penalty_floor <= '0;
    end else begin
      penalty_floor <= config_data[15:0];
    end
  end

  // Commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_req <= 1'b0;
      restart_req <= 1'b0;
    end else begin
      restore_req <= register_write & (config_address == ADDRESS_COMMAND) & config_data[0];
      restart_req <= restart_beat;
    end
  end

  // Indirect requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= 1'b0;
      corr_req <= 1'b0;
    end else begin
      if (tap_ack) begin
        tap_req <= 1'b0;
      end else if (cfg_go & tap_access) begin
        tap_req <= 1'b1;
      end
      if (corr_ack) begin
        corr_req <= 1'b0;
      end else if (cfg_go & corr_access) begin
        corr_req <= 1'b1;
      end
    end
  end

  assign indirect_done = (tap_req & tap_ack) | (corr_req & corr_ack);

  // Register read
  always_comb begin
    case (config_address)
      ADDRESS_VERSION: register_word = VERSION_WORD;
      ADDRESS_CONTROL: register_word = {30'd0, decorr_en, adapt_en};
      ADDRESS_STEP: register_word = {11'd0, penalty_shift, 3'd0, dd_shift, 3'd0, cma_shift};
      ADDRESS_MODULUS: register_word = {16'd0, modulus};
      ADDRESS_CONV_THRESHOLD: register_word = {12'd0, conv_threshold};
      ADDRESS_LOSS_THRESHOLD: register_word = {12'd0, loss_threshold};
      ADDRESS_STATUS: register_word = {29'd0, snapshot_taken, mode_dd};
      ADDRESS_WINDOW_ERROR1: register_word = {12'd0, window_error1};
      ADDRESS_WINDOW_ERROR2: register_word = {12'd0, window_error2};
      ADDRESS_SYMBOL_COUNT: register_word = symbol_count;
      default: register_word = 32'd0;
    endcase
  end

  // Reply
  assign reply_load = (register_go & ~config_write) | (indirect_done & ~config_write);

  clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply_load),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  // The floor joins the reply by an OR, since its address is neither a tap
  // nor a correlation word and reads as zero from register_word
  logic [31:0] floor_word;

  assign floor_word = (config_address == ADDRESS_PENALTY_FLOOR) ? {16'd0, penalty_floor} : 32'd0;

  always_ff @(posedge reply_clk) begin
    if (tap_req) begin
      reply_word <= tap_rdata | floor_word;
    end else if (corr_req) begin
      reply_word <= corr_rdata | floor_word;
    end else begin
      reply_word <= register_word | floor_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      reply_valid <= reply_load;
      cfg_done <= register_go | indirect_done;
    end
  end

  // The address is still held in the input slice while the reply is valid
  assign reply_data = {config_address, 8'd0, reply_word};

  // Access checks
  assert property (@(posedge clk)
    tap_ack |-> tap_req);

  assert property (@(posedge clk)
    corr_ack |-> corr_req);

  assert property (@(posedge clk)
    cfg_go |-> ~tap_req & ~corr_req);

endmodule
