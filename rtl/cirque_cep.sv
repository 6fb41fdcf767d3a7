// Eight-channel DS3/E3 circuit emulation over packet.
module cirque_cep #(
  parameter int FRAMER_CANDIDATES = 43
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,
  input  logic [7:0]  line_rx_data,
  input  logic [7:0]  line_rx_valid,
  input  logic [7:0]  line_tx_req,
  output logic [7:0]  line_tx_data,
  output logic [7:0]  line_tx_valid,
  output logic [79:0] fill_level,
  output logic        pkt_tx_valid,
  input  logic        pkt_tx_ready,
  output logic [31:0] pkt_tx_data,
  output logic        pkt_tx_sop,
  output logic        pkt_tx_eop,
  output logic [2:0]  pkt_tx_nbytes,
  output logic [2:0]  pkt_tx_chan,
  input  logic        pkt_rx_valid,
  output logic        pkt_rx_ready,
  input  logic [31:0] pkt_rx_data,
  input  logic        pkt_rx_sop,
  input  logic        pkt_rx_eop,
  input  logic [2:0]  pkt_rx_nbytes,
  input  logic [2:0]  pkt_rx_chan,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         core_rst_n;
  logic [7:0]   slice_rst_n;
  logic [7:0]   jb_rst_n;
  logic         egress_rst_n;
  logic         ingress_rst_n;

  // shared unit clocks
  logic         egress_clk;
  logic         egress_busy;
  logic         egress_clock_en;
  logic         counter_clk;
  logic         counter_activity;
  logic         counter_clock_en;
  logic         register_access;

  // channel control
  logic [7:0]   chan_clock_en;
  logic [7:0]   chan_clear;
  logic [7:0]   chan_active;
  logic [7:0]   chan_mode;
  logic [55:0]  chan_start_depth;
  logic [31:0]  chan_resync_count;

  // line to packet
  logic [7:0]   pz_valid;
  logic [63:0]  pz_data;
  logic [7:0]   pz_first;
  logic [7:0]   pz_last;
  logic [7:0]   pz_pad;
  logic [127:0] pz_seq;
  logic [7:0]   pz_lflag;
  logic [7:0]   pz_rflag;
  logic [23:0]  pz_offset;

  // slot bus
  logic [7:0]   sb_select;
  logic         sb_query;
  logic         sb_write;
  logic         sb_commit;
  logic         sb_keep;
  logic [15:0]  sb_seq;
  logic         sb_lflag;
  logic         sb_rflag;
  logic [3:0]   sb_word;
  logic [63:0]  sb_data;

  // playout to serializer
  logic [7:0]   pb_valid;
  logic [63:0]  pb_data;
  logic [7:0]   pb_credit;

  // events and status
  logic [7:0]   tx_packet;
  logic [7:0]   tx_drop;
  logic [7:0]   rx_good;
  logic [7:0]   rx_late;
  logic [7:0]   rx_early;
  logic [7:0]   rx_duplicate;
  logic [7:0]   rx_malformed;
  logic [7:0]   rx_lflag;
  logic [7:0]   play_missing;
  logic [7:0]   pbit_error;
  logic [7:0]   lof;
  logic [7:0]   lock;
  logic [7:0]   resync;
  logic [7:0]   underrun;
  logic [7:0]   in_frame;
  logic [7:0]   remote_defect;
  logic [7:0]   playing;
  logic [7:0]   far_loss;
  logic [4:0]   free_slots;
  logic [4:0]   queued_packets;

  // SCAN
  // The chains are stitched after placement, which connects scan_in and drives scan_out.
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // CONTROL
  cep_control u_control (
    .clk_core          (clk_core),
    .counter_clk       (counter_clk),
    .clk_apb           (clk_apb),
    .rst_core_n        (rst_core_n),
    .rst_apb_n         (rst_apb_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .chan_clock_en     (chan_clock_en),
    .chan_clear        (chan_clear),
    .chan_active       (chan_active),
    .chan_mode         (chan_mode),
    .chan_start_depth  (chan_start_depth),
    .chan_resync_count (chan_resync_count),
    .tx_packet         (tx_packet),
    .tx_drop           (tx_drop),
    .rx_good           (rx_good),
    .rx_late           (rx_late),
    .rx_early          (rx_early),
    .rx_duplicate      (rx_duplicate),
    .rx_malformed      (rx_malformed),
    .rx_lflag          (rx_lflag),
    .play_missing      (play_missing),
    .pbit_error        (pbit_error),
    .lof               (lof),
    .lock              (lock),
    .resync            (resync),
    .underrun          (underrun),
    .in_frame          (in_frame),
    .remote_defect     (remote_defect),
    .playing           (playing),
    .far_loss          (far_loss),
    .fill_level        (fill_level),
    .free_slots        (free_slots),
    .queued_packets    (queued_packets),
    .counter_activity  (counter_activity),
    .register_access   (register_access)
  );

  // CHANNELS
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic channel_clk;

    // regional reset copies
    cep_reset_stage u_slice_reset (
      .clk       (clk_core),
      .rst_in_n  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_out_n (slice_rst_n[c])
    );

    cep_reset_stage u_jb_reset (
      .clk       (clk_core),
      .rst_in_n  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_out_n (jb_rst_n[c])
    );

    cep_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (chan_clock_en[c]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    cep_line_slice #(
      .FRAMER_CANDIDATES (FRAMER_CANDIDATES)
    ) u_slice (
      .clk           (channel_clk),
      .rst_n         (slice_rst_n[c]),
      .clear         (chan_clear[c]),
      .active        (chan_active[c]),
      .mode          (chan_mode[c]),
      .line_rx_data  (line_rx_data[c]),
      .line_rx_valid (line_rx_valid[c]),
      .pz_valid      (pz_valid[c]),
      .pz_data       (pz_data[8*c+:8]),
      .pz_first      (pz_first[c]),
      .pz_last       (pz_last[c]),
      .pz_pad        (pz_pad[c]),
      .pz_seq        (pz_seq[16*c+:16]),
      .pz_lflag      (pz_lflag[c]),
      .pz_rflag      (pz_rflag[c]),
      .pz_offset     (pz_offset[3*c+:3]),
      .in_frame      (in_frame[c]),
      .remote_defect (remote_defect[c]),
      .lof           (lof[c]),
      .lock          (lock[c]),
      .pbit_error    (pbit_error[c])
    );

    cep_jb_channel u_jb (
      .clk          (channel_clk),
      .rst_n        (jb_rst_n[c]),
      .clear        (chan_clear[c]),
      .active       (chan_active[c]),
      .mode         (chan_mode[c]),
      .start_depth  (chan_start_depth[7*c+:7]),
      .resync_count (chan_resync_count[4*c+:4]),
      .sb_select    (sb_select[c]),
      .sb_query     (sb_query),
      .sb_write     (sb_write),
      .sb_commit    (sb_commit),
      .sb_keep      (sb_keep),
      .sb_seq       (sb_seq),
      .sb_lflag     (sb_lflag),
      .sb_rflag     (sb_rflag),
      .sb_word      (sb_word),
      .sb_data      (sb_data),
      .pb_valid     (pb_valid[c]),
      .pb_data      (pb_data[8*c+:8]),
      .pb_credit    (pb_credit[c]),
      .fill_level   (fill_level[10*c+:10]),
      .rx_good      (rx_good[c]),
      .rx_late      (rx_late[c]),
      .rx_early     (rx_early[c]),
      .rx_duplicate (rx_duplicate[c]),
      .rx_lflag     (rx_lflag[c]),
      .play_missing (play_missing[c]),
      .resync       (resync[c]),
      .playing      (playing[c]),
      .far_loss     (far_loss[c])
    );

    cep_serializer u_serializer (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .active        (chan_active[c]),
      .pb_valid      (pb_valid[c]),
      .pb_data       (pb_data[8*c+:8]),
      .pb_credit     (pb_credit[c]),
      .line_tx_req   (line_tx_req[c]),
      .line_tx_data  (line_tx_data[c]),
      .line_tx_valid (line_tx_valid[c]),
      .underrun      (underrun[c])
    );
  end

  // SHARED UNIT CLOCKS
  // The egress buffer runs while any channel's clock runs and until its queued packets have
  // left. The counters also run for every register access and while a carry is pending.
  cep_gate_enable u_egress_enable (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .activity ((|chan_clock_en) | egress_busy),
    .enable   (egress_clock_en)
  );

  cep_clock_gate u_gate_egress (
    .clk         (clk_core),
    .enable      (egress_clock_en),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  cep_gate_enable u_counter_enable (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .activity ((|chan_clock_en) | egress_clock_en | counter_activity),
    .enable   (counter_clock_en)
  );

  cep_clock_gate u_gate_counters (
    .clk         (clk_core),
    .enable      (counter_clock_en),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // a unit whose clock is stopped has no input waiting
  assert property (@(posedge clk_core) disable iff (!core_rst_n) egress_clock_en || ((pz_valid == '0) && !pkt_tx_valid));
  assert property (@(posedge clk_core) disable iff (!core_rst_n) counter_clock_en || (!register_access && ({tx_packet, tx_drop, rx_good, rx_late, rx_early, rx_duplicate, rx_malformed, rx_lflag, play_missing, pbit_error} == '0)));

  // SHARED UNIT RESETS
  cep_reset_stage u_egress_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (egress_rst_n)
  );

  cep_reset_stage u_ingress_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ingress_rst_n)
  );

  // EGRESS
  cep_egress u_egress (
    .clk            (egress_clk),
    .rst_n          (egress_rst_n),
    .chan_active    (chan_active),
    .chan_mode      (chan_mode),
    .pz_valid       (pz_valid),
    .pz_data        (pz_data),
    .pz_first       (pz_first),
    .pz_last        (pz_last),
    .pz_pad         (pz_pad),
    .pz_seq         (pz_seq),
    .pz_lflag       (pz_lflag),
    .pz_rflag       (pz_rflag),
    .pz_offset      (pz_offset),
    .pkt_tx_valid   (pkt_tx_valid),
    .pkt_tx_ready   (pkt_tx_ready),
    .pkt_tx_data    (pkt_tx_data),
    .pkt_tx_sop     (pkt_tx_sop),
    .pkt_tx_eop     (pkt_tx_eop),
    .pkt_tx_nbytes  (pkt_tx_nbytes),
    .pkt_tx_chan    (pkt_tx_chan),
    .tx_packet      (tx_packet),
    .tx_drop        (tx_drop),
    .free_slots     (free_slots),
    .queued_packets (queued_packets),
    .busy           (egress_busy)
  );

  // INGRESS
  cep_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (ingress_rst_n),
    .chan_active   (chan_active),
    .chan_mode     (chan_mode),
    .pkt_rx_valid  (pkt_rx_valid),
    .pkt_rx_data   (pkt_rx_data),
    .pkt_rx_sop    (pkt_rx_sop),
    .pkt_rx_eop    (pkt_rx_eop),
    .pkt_rx_nbytes (pkt_rx_nbytes),
    .pkt_rx_chan   (pkt_rx_chan),
    .pkt_rx_ready  (pkt_rx_ready),
    .sb_select     (sb_select),
    .sb_query      (sb_query),
    .sb_write      (sb_write),
    .sb_commit     (sb_commit),
    .sb_keep       (sb_keep),
    .sb_seq        (sb_seq),
    .sb_lflag      (sb_lflag),
    .sb_rflag      (sb_rflag),
    .sb_word       (sb_word),
    .sb_data       (sb_data),
    .rx_malformed  (rx_malformed)
  );

endmodule
