// Control unit: reset synchronizers, APB bridge, registers, counters and channel sequences.
module cep_control (
  input  logic        clk_core,
  input  logic        counter_clk,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,
  input  logic        scan_mode,
  output logic        core_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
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
  output logic        counter_activity,   // keeps the counters' clock running
  output logic        register_access
);

  logic        apb_rst_n;
  logic        control_rst_n;
  logic        reg_read;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        core_request;
  logic        counter_busy;

  // RESETS
  cep_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  cep_reset_stage u_control_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (control_rst_n)
  );

  cep_reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // BRIDGE
  cep_apb_bridge u_bridge (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .clk_core       (clk_core),
    .core_rst_n     (control_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .reg_read       (reg_read),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .core_request   (core_request)
  );

  // REGISTERS
  cep_registers u_registers (
    .clk               (clk_core),
    .counter_clk       (counter_clk),
    .rst_n             (control_rst_n),
    .reg_read          (reg_read),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error),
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
    .counter_busy      (counter_busy)
  );

  // COUNTER CLOCK
  // Every register access passes the counters' select, so the synchronized request opens their
  // clock one cycle ahead of the access.
  assign counter_activity = core_request | counter_busy;
  assign register_access = reg_read | reg_write;

endmodule
