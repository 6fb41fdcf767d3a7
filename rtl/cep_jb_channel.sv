// Jitter-buffer channel with its memory port, slot state and playout reader.
module cep_jb_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        active,
  input  logic        mode,
  input  logic [6:0]  start_depth,
  input  logic [3:0]  resync_count,
  input  logic        sb_select,
  input  logic        sb_query,
  input  logic        sb_write,
  input  logic        sb_commit,
  input  logic        sb_keep,
  input  logic [15:0] sb_seq,
  input  logic        sb_lflag,
  input  logic        sb_rflag,
  input  logic [3:0]  sb_word,
  input  logic [63:0] sb_data,
  output logic        pb_valid,
  output logic [7:0]  pb_data,
  input  logic        pb_credit,
  output logic [9:0]  fill_level,
  output logic        rx_good,
  output logic        rx_late,
  output logic        rx_early,
  output logic        rx_duplicate,
  output logic        rx_lflag,
  output logic        play_missing,
  output logic        resync,
  output logic        playing,
  output logic        far_loss
);

  // CONTROL REGISTERS
  // The channel sequencer sits across the die, so its outputs are taken into flops here first.
  // The settings hold while the channel runs and are loaded during the clear.
  logic       clear_q;
  logic       active_q;
  logic       mode_q;
  logic [6:0] start_depth_q;
  logic [3:0] resync_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      clear_q <= clear;
      active_q <= active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      start_depth_q <= 7'd4;
      resync_count_q <= 4'd8;
    end else if (clear_q) begin
      mode_q <= mode;
      start_depth_q <= start_depth;
      resync_count_q <= resync_count;
    end
  end

  logic        do_query;
  logic [15:0] query_seq;
  logic        query_lflag;
  logic        do_commit;
  logic        commit_keep;
  logic        write_request;
  logic        write_keep;
  logic        write_first;
  logic [6:0]  write_slot;
  logic [6:0]  play_slot;
  logic        read_request;
  logic [3:0]  read_word;
  logic        read_grant;
  logic        read_valid;
  logic        memory_enable;
  logic        memory_write;
  logic [9:0]  memory_address;
  logic [63:0] memory_read_data;
  logic        advance_request;
  logic        advance_grant;
  logic        advance_present;
  logic        base_loaded;
  logic [6:0]  newest;
  logic        resync_now;
  logic [3:0]  unread_words;

  // The remote defect flag is reported by the far end's own receive side, not used here
  logic unused_rflag;
  assign unused_rflag = sb_rflag;

  // SLOT BUS
  // Operations are taken as they arrive, with no queue
  assign do_query = active_q && sb_select && sb_query;
  assign query_seq = sb_seq;
  assign query_lflag = sb_lflag;
  assign do_commit = active_q && sb_select && sb_commit;
  assign commit_keep = sb_keep;
  assign write_request = active_q && sb_select && sb_write;

  // MEMORY PORT
  cep_jb_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear_q),
    .mode           (mode_q),
    .write_request  (write_request),
    .write_word     (sb_word),
    .write_keep     (write_keep),
    .write_first    (write_first),
    .write_slot     (write_slot),
    .read_request   (read_request),
    .read_slot      (play_slot),
    .read_word      (read_word),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address)
  );

  // MEMORY
  // The write data comes straight from the slot-bus data register, which holds from one write
  // to the next, so the macro takes it in the cycle after the write arrives.
  cep_sram_jb u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (sb_data),
    .read_data  (memory_read_data)
  );

  // SLOT STATE
  cep_slot_state u_slot_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear_q),
    .mode            (mode_q),
    .resync_count    (resync_count_q),
    .do_query        (do_query),
    .query_seq       (query_seq),
    .query_lflag     (query_lflag),
    .do_commit       (do_commit),
    .commit_keep     (commit_keep),
    .memory_write    (memory_write),
    .write_keep      (write_keep),
    .write_first     (write_first),
    .write_slot      (write_slot),
    .play_slot       (play_slot),
    .advance_request (advance_request),
    .advance_grant   (advance_grant),
    .advance_present (advance_present),
    .base_loaded     (base_loaded),
    .newest          (newest),
    .resync_now      (resync_now),
    .rx_good         (rx_good),
    .rx_late         (rx_late),
    .rx_early        (rx_early),
    .rx_duplicate    (rx_duplicate),
    .rx_lflag        (rx_lflag),
    .resync          (resync),
    .far_loss        (far_loss)
  );

  // PLAYOUT
  cep_playout u_playout (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear_q),
    .active          (active_q),
    .mode            (mode_q),
    .start_depth     (start_depth_q),
    .base_loaded     (base_loaded),
    .newest          (newest),
    .resync_now      (resync_now),
    .advance_request (advance_request),
    .advance_grant   (advance_grant),
    .advance_present (advance_present),
    .read_request    (read_request),
    .read_word       (read_word),
    .read_grant      (read_grant),
    .read_valid      (read_valid),
    .read_data       (memory_read_data),
    .pb_valid        (pb_valid),
    .pb_data         (pb_data),
    .pb_credit       (pb_credit),
    .unread_words    (unread_words),
    .play_missing    (play_missing),
    .playing         (playing)
  );

  // FILL LEVEL
  // The newest slot count is at most SLOTS - 1, so the sum never passes 1023 and needs no
  // saturation. The register loads only when its value moves.
  logic [8:0] newest_low;   // newest times 3 (DS3) or 4 (E3)
  logic [9:0] newest_high;  // newest times 8, plus the unread words
  logic [9:0] fill_target;

  assign newest_low = mode_q ? {newest, 2'b00} : {1'b0, newest, 1'b0} + {2'b00, newest};
  assign newest_high = {newest + 7'(unread_words[3]), unread_words[2:0]};
  assign fill_target = active_q ? newest_high + {1'b0, newest_low} : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_level <= '0;
    end else if (fill_level != fill_target) begin
      fill_level <= fill_target;
    end
  end

endmodule
