// Egress buffer: eight packetizer byte links into one SRAM, read out on pkt_tx in completion order.
module cep_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   chan_active,
  input  logic [7:0]   chan_mode,
  input  logic [7:0]   pz_valid,
  input  logic [63:0]  pz_data,
  input  logic [7:0]   pz_first,
  input  logic [7:0]   pz_last,
  input  logic [7:0]   pz_pad,
  input  logic [127:0] pz_seq,
  input  logic [7:0]   pz_lflag,
  input  logic [7:0]   pz_rflag,
  input  logic [23:0]  pz_offset,
  output logic         pkt_tx_valid,
  input  logic         pkt_tx_ready,
  output logic [31:0]  pkt_tx_data,
  output logic         pkt_tx_sop,
  output logic         pkt_tx_eop,
  output logic [2:0]   pkt_tx_nbytes,
  output logic [2:0]   pkt_tx_chan,
  output logic [7:0]   tx_packet,
  output logic [7:0]   tx_drop,
  output logic [4:0]   free_slots,
  output logic [4:0]   queued_packets,
  output logic         busy
);

  // CONTROL REGISTERS
  // Taken on arrival from the channel sequencers across the die, like every other unit's copy.
  logic [7:0] chan_active_q;
  logic [7:0] chan_mode_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_active_q <= '0;
      chan_mode_q <= '0;
    end else begin
      chan_active_q <= chan_active;
      chan_mode_q <= chan_mode;
    end
  end

  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_mask;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic        release_valid;
  logic [4:0]  release_slot;
  logic        queue_push;
  logic [4:0]  queue_slot;
  logic        writer_busy;
  logic        reader_busy;

  cep_egress_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .chan_active   (chan_active_q),
    .chan_mode     (chan_mode_q),
    .pz_valid      (pz_valid),
    .pz_data       (pz_data),
    .pz_first      (pz_first),
    .pz_last       (pz_last),
    .pz_pad        (pz_pad),
    .pz_seq        (pz_seq),
    .pz_lflag      (pz_lflag),
    .pz_rflag      (pz_rflag),
    .pz_offset     (pz_offset),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .queue_push    (queue_push),
    .queue_slot    (queue_slot),
    .tx_packet     (tx_packet),
    .tx_drop       (tx_drop),
    .free_slots    (free_slots),
    .busy          (writer_busy)
  );

  cep_sram_egress u_sram (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  cep_egress_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .queue_push     (queue_push),
    .queue_slot     (queue_slot),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .pkt_tx_valid   (pkt_tx_valid),
    .pkt_tx_ready   (pkt_tx_ready),
    .pkt_tx_data    (pkt_tx_data),
    .pkt_tx_sop     (pkt_tx_sop),
    .pkt_tx_eop     (pkt_tx_eop),
    .pkt_tx_nbytes  (pkt_tx_nbytes),
    .pkt_tx_chan    (pkt_tx_chan),
    .queued_packets (queued_packets),
    .busy           (reader_busy)
  );

  assign busy = writer_busy | reader_busy;

endmodule
