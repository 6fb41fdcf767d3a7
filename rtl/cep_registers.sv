// Register file, event counters and channel sequencers in the core clock domain.
module cep_registers (
  input  logic        clk,
  input  logic        counter_clk,
  input  logic        rst_n,
  input  logic        reg_read,
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_error,
  output logic [7:0]  chan_clock_en,
  output logic [7:0]  chan_clear,
  output logic [7:0]  chan_active,
  output logic [7:0]  chan_mode,
  output logic [55:0] chan_start_depth,
  output logic [31:0] chan_resync_count,
  input  logic [7:0]  tx_packet,
  input  logic [7:0]  tx_drop,
  input  logic [7:0]  rx_good,
  input  logic [7:0]  rx_late,
  input  logic [7:0]  rx_early,
  input  logic [7:0]  rx_duplicate,
  input  logic [7:0]  rx_malformed,
  input  logic [7:0]  rx_lflag,
  input  logic [7:0]  play_missing,
  input  logic [7:0]  pbit_error,
  input  logic [7:0]  lof,
  input  logic [7:0]  lock,
  input  logic [7:0]  resync,
  input  logic [7:0]  underrun,
  input  logic [7:0]  in_frame,
  input  logic [7:0]  remote_defect,
  input  logic [7:0]  playing,
  input  logic [7:0]  far_loss,
  input  logic [79:0] fill_level,
  input  logic [4:0]  free_slots,
  input  logic [4:0]  queued_packets,
  output logic        counter_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4345_5001;
  localparam int COUNTERS = 10;

  localparam logic [5:0] WORD_ID       = 6'h00;
  localparam logic [5:0] WORD_EGRESS   = 6'h01;
  localparam logic [5:0] WORD_SUMMARY  = 6'h02;
  localparam logic [5:0] WORD_CTRL     = 6'h00;
  localparam logic [5:0] WORD_STATUS   = 6'h01;
  localparam logic [5:0] WORD_EVENTS   = 6'h02;
  localparam logic [5:0] WORD_COUNTERS = 6'h08;

  logic [3:0]  page;
  logic [5:0]  word;
  logic [7:0]  page_channel;
  logic        counter_word;
  logic [3:0]  counter_index;
  logic        counter_page;
  logic        counter_clear;
  logic [79:0] counter_pulse;
  logic [31:0] counter_read_data;
  logic        channel_word_mapped;
  logic [31:0] global_read_data;
  logic [31:0] channel_read_data [8];
  logic [7:0]  busy;
  logic [7:0]  mode_in_use;

  // bits with no register behind them
  logic unused_write_data;
  assign unused_write_data = ^{reg_write_data[31:20], reg_write_data[15], reg_write_data[7:4]};

  assign page = reg_address[9:6];
  assign word = reg_address[5:0];

  // DECODE
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      page_channel[c] = (page == 4'(c + 1));
    end
  end

  assign counter_word = (word >= WORD_COUNTERS) && (word < WORD_COUNTERS + 6'(COUNTERS));
  // Words 0x08 to 0x11 give types 0 to 9 with no subtractor in front of the counter select
  assign counter_index = {word[4], word[2:0]};
  assign channel_word_mapped = (word == WORD_CTRL) || (word == WORD_STATUS) || (word == WORD_EVENTS) || counter_word;

  always_comb begin
    if (page == 4'd0) begin
      reg_error = (word > WORD_SUMMARY);
    end else if (page <= 4'd8) begin
      reg_error = !channel_word_mapped;
    end else begin
      reg_error = 1'b1;
    end
  end

  // CHANNELS
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        enable;
    logic        mode;
    logic [6:0]  start_depth;
    logic [3:0]  resync_count;
    logic        ctrl_write;
    logic        events_write;
    logic [3:0]  event_pulse;
    logic [3:0]  events;
    logic        events_load;
    logic [3:0]  events_next;
    logic [31:0] status;
    logic [31:0] ctrl;

    assign ctrl_write = reg_write && page_channel[c] && (word == WORD_CTRL);
    assign events_write = reg_write && page_channel[c] && (word == WORD_EVENTS);

    // control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable       <= 1'b0;
        mode         <= 1'b0;
        start_depth  <= 7'd4;
        resync_count <= 4'd8;
      end else if (ctrl_write) begin
        enable       <= reg_write_data[0];
        mode         <= reg_write_data[1];
        start_depth  <= reg_write_data[14:8];
        resync_count <= reg_write_data[19:16];
      end
    end

    assign ctrl = {12'd0, resync_count, 1'b0, start_depth, 6'd0, mode, enable};

    cep_channel_sequencer u_sequencer (
      .clk            (clk),
      .rst_n          (rst_n),
      .enable         (enable),
      .mode           (mode),
      .start_depth    (start_depth),
      .resync_count   (resync_count),
      .clock_enable   (chan_clock_en[c]),
      .clear          (chan_clear[c]),
      .active         (chan_active[c]),
      .busy           (busy[c]),
      .mode_q         (mode_in_use[c]),
      .start_depth_q  (chan_start_depth[7*c+:7]),
      .resync_count_q (chan_resync_count[4*c+:4])
    );

    assign chan_mode[c] = mode_in_use[c];

    // events
    // A write of 1 and the event in the same cycle leave the bit set.
    assign event_pulse = {underrun[c], resync[c], lock[c], lof[c]};
    assign events_load = events_write || (event_pulse != 4'd0);
    assign events_next = (events & ~(events_write ? reg_write_data[3:0] : 4'd0)) | event_pulse;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        events <= '0;
      end else if (events_load) begin
        events <= events_next;
      end
    end

    // counter events
    assign counter_pulse[COUNTERS*c+:COUNTERS] = {
      pbit_error[c],
      play_missing[c],
      rx_lflag[c],
      rx_malformed[c],
      rx_duplicate[c],
      rx_early[c],
      rx_late[c],
      rx_good[c],
      tx_drop[c],
      tx_packet[c]
    };

    // read
    assign status = {
      6'd0,
      fill_level[10*c+:10],
      9'd0,
      mode_in_use[c],
      far_loss[c],
      playing[c],
      remote_defect[c],
      in_frame[c],
      busy[c],
      chan_active[c]
    };

    always_comb begin
      if (word == WORD_CTRL) begin
        channel_read_data[c] = ctrl;
      end else if (word == WORD_STATUS) begin
        channel_read_data[c] = status;
      end else if (word == WORD_EVENTS) begin
        channel_read_data[c] = {28'd0, events};
      end else begin
        channel_read_data[c] = '0;
      end
    end
  end

  // COUNTERS
  assign counter_page = (page != 4'd0) && (page <= 4'd8);
  assign counter_clear = reg_write && counter_page && counter_word;

  cep_counters u_counters (
    .clk            (counter_clk),
    .rst_n          (rst_n),
    .event_pulse    (counter_pulse),
    .access         (reg_read || reg_write),
    .clear          (counter_clear),
    .access_channel (3'(page - 4'd1)),
    .access_type    (counter_index),
    .read_data      (counter_read_data),
    .busy           (counter_busy)
  );

  // GLOBAL READ
  always_comb begin
    case (word)
      WORD_ID: global_read_data = ID_VALUE;
      WORD_EGRESS: global_read_data = {19'd0, queued_packets, 3'd0, free_slots};
      WORD_SUMMARY: global_read_data = {8'd0, playing, in_frame, chan_active};
      default: global_read_data = '0;
    endcase
  end

  always_comb begin
    reg_read_data = '0;
    if (page == 4'd0) begin
      reg_read_data = global_read_data;
    end
    for (int c = 0; c < 8; c++) begin
      if (page_channel[c]) begin
        reg_read_data = channel_read_data[c];
      end
    end
    if (counter_page && counter_word) begin
      reg_read_data = counter_read_data;
    end
  end

endmodule
