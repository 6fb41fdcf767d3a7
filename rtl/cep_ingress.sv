// Ingress: pkt_rx input registers, packet format check and slot bus sequencer.
module cep_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  chan_active,
  input  logic [7:0]  chan_mode,
  input  logic        pkt_rx_valid,
  input  logic [31:0] pkt_rx_data,
  input  logic        pkt_rx_sop,
  input  logic        pkt_rx_eop,
  input  logic [2:0]  pkt_rx_nbytes,
  input  logic [2:0]  pkt_rx_chan,
  output logic        pkt_rx_ready,
  output logic [7:0]  sb_select,
  output logic        sb_query,
  output logic        sb_write,
  output logic        sb_commit,
  output logic        sb_keep,
  output logic [15:0] sb_seq,
  output logic        sb_lflag,
  output logic        sb_rflag,
  output logic [3:0]  sb_word,
  output logic [63:0] sb_data,
  output logic [7:0]  rx_malformed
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

  // INPUT REGISTERS
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_sop;
  logic        rx_eop;
  logic [2:0]  rx_nbytes;
  logic [2:0]  rx_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_rx_ready <= 1'b0;
    end else if (!pkt_rx_ready) begin
      pkt_rx_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else if (pkt_rx_valid | rx_valid) begin
      rx_valid <= pkt_rx_valid & pkt_rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_rx_valid) begin
      rx_data <= pkt_rx_data;
      rx_sop <= pkt_rx_sop;
      rx_eop <= pkt_rx_eop;
      rx_nbytes <= pkt_rx_nbytes;
      rx_chan <= pkt_rx_chan;
    end
  end

  // OPEN PACKET
  logic        open;
  logic [2:0]  open_chan;
  logic        open_e3;
  logic [2:0]  open_offset;
  logic [4:0]  payload_count;   // payload words so far, saturating
  logic        bad;
  logic        dropped;
  logic        queried;
  logic        query_pending;
  logic [15:0] pending_seq;
  logic        pending_lflag;
  logic        pending_rflag;
  logic [31:0] pair_high;

  // WORD DECODE
  logic       start;
  logic       payload;
  logic       orphan;
  logic       dropped_now;
  logic       new_active;
  logic       cut_live;
  logic       cut_commit;
  logic       single_live;
  logic       query_new;
  logic       query_defer;
  logic       payload_live;
  logic       flush_pending;
  logic       idle_pending;
  logic       query_old;
  logic       write_now;
  logic       commit_now;
  logic       eop_malformed;
  logic [4:0] last_index;
  logic       word_bad;
  logic       keep;
  logic       last_ds3_word;
  logic [31:0] low_word;

  assign start = rx_valid & rx_sop;
  assign payload = rx_valid & ~rx_sop & open;
  assign orphan = rx_valid & ~rx_sop & ~open;
  assign dropped_now = dropped | ~chan_active_q[open_chan];
  assign new_active = chan_active_q[rx_chan];

  // new sop: the open packet is cut off, a query not yet sent is dropped with it
  assign cut_live = start & open & ~dropped_now;
  assign cut_commit = cut_live & queried;
  assign single_live = start & rx_eop & new_active;
  assign query_new = start & ~rx_eop & new_active & ~cut_commit;
  assign query_defer = start & ~rx_eop & new_active & cut_commit;

  // payload word
  assign last_index = open_e3 ? 5'd23 : 5'd21;
  assign payload_live = payload & ~dropped_now;
  assign flush_pending = payload_live & query_pending;
  assign idle_pending = ~rx_valid & open & query_pending & ~dropped_now;
  assign query_old = (flush_pending & ~rx_eop) | idle_pending;
  assign write_now = payload_live & ~query_pending & payload_count[0] & (payload_count <= last_index);
  assign commit_now = payload_live & ~query_pending & rx_eop;

  always_comb begin
    if (rx_eop) begin
      word_bad = (payload_count != last_index) | (rx_nbytes != (open_e3 ? 3'd4 : 3'd1));
    end else begin
      word_bad = (payload_count >= last_index) | (rx_nbytes != 3'd4);
    end
    word_bad = word_bad | (rx_chan != open_chan);
  end

  assign keep = ~bad & ~word_bad;
  assign eop_malformed = (commit_now & ~keep) | (flush_pending & rx_eop);

  // The last DS3 slot word carries OFFSET in byte 85 and 0xFF in bytes 86 and 87.
  assign last_ds3_word = ~open_e3 & (payload_count == 5'd21);
  assign low_word = last_ds3_word ? {rx_data[31:24], 5'd0, open_offset, 16'hFFFF} : rx_data;

  // PACKET STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (start) begin
      open <= ~rx_eop;
    end else if (payload & rx_eop) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      open_chan <= rx_chan;
      open_e3 <= chan_mode_q[rx_chan];
      open_offset <= rx_data[13:11];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_count <= '0;
      bad <= 1'b0;
    end else if (start) begin
      payload_count <= '0;
      bad <= rx_nbytes != 3'd4;
    end else if (payload) begin
      payload_count <= (payload_count == 5'd31) ? payload_count : payload_count + 5'd1;
      bad <= bad | word_bad;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (start) begin
      dropped <= ~new_active;
    end else if (open & ~chan_active_q[open_chan]) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queried <= 1'b0;
      query_pending <= 1'b0;
    end else if (start) begin
      queried <= query_new;
      query_pending <= query_defer;
    end else if (query_old) begin
      queried <= 1'b1;
      query_pending <= 1'b0;
    end else if (query_pending & (rx_valid | dropped_now)) begin
      query_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (query_defer) begin
      pending_seq <= rx_data[31:16];
      pending_lflag <= rx_data[15];
      pending_rflag <= rx_data[14];
    end
  end

  always_ff @(posedge clk) begin
    if (payload & ~payload_count[0]) begin
      pair_high <= rx_data;
    end
  end

  // SLOT BUS
  logic       op_query;
  logic       op_write;
  logic       op_commit;
  logic       op_any;
  logic [2:0] op_chan;
  logic [7:0] op_select;

  assign op_query = query_new | query_old;
  assign op_write = write_now;
  assign op_commit = cut_commit | commit_now;
  assign op_any = op_query | op_write | op_commit;
  assign op_chan = query_new ? rx_chan : open_chan;
  assign op_select = op_any ? (8'd1 << op_chan) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_select <= '0;
      sb_query <= 1'b0;
      sb_write <= 1'b0;
      sb_commit <= 1'b0;
    end else if (op_any | (|sb_select)) begin
      sb_select <= op_select;
      sb_query <= op_query;
      sb_write <= op_write;
      sb_commit <= op_commit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_keep <= 1'b0;
    end else if (op_commit) begin
      sb_keep <= commit_now & keep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_seq <= '0;
      sb_lflag <= 1'b0;
      sb_rflag <= 1'b0;
    end else if (op_query) begin
      sb_seq <= query_new ? rx_data[31:16] : pending_seq;
      sb_lflag <= query_new ? rx_data[15] : pending_lflag;
      sb_rflag <= query_new ? rx_data[14] : pending_rflag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_word <= '0;
    end else if (op_write) begin
      sb_word <= payload_count[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (op_write) begin
      sb_data <= {pair_high, low_word};
    end
  end

  // MALFORMED EVENTS
  // A sop that cuts a packet and is itself a one-word packet of the same channel makes two
  // events in one cycle; the second is carried to the next cycle.
  logic [7:0] event_cut;
  logic [7:0] event_new;
  logic [7:0] event_any;
  logic [7:0] event_double;
  logic [7:0] malformed_carry;

  assign event_cut = (cut_live | eop_malformed) ? (8'd1 << open_chan) : 8'd0;
  assign event_new = (single_live | (orphan & new_active)) ? (8'd1 << rx_chan) : 8'd0;
  assign event_any = event_cut | event_new | malformed_carry;
  assign event_double = (event_cut & event_new) | (event_cut & malformed_carry) | (event_new & malformed_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_malformed <= '0;
      malformed_carry <= '0;
    end else if ((|event_any) | (|rx_malformed)) begin
      rx_malformed <= event_any;
      malformed_carry <= event_double;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (event_cut & event_new & malformed_carry) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(query_old & (op_write | op_commit)));
  assert property (@(posedge clk) disable iff (!rst_n) !(flush_pending & (payload_count != 5'd0)));

endmodule
