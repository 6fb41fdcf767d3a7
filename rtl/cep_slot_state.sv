// Sequence window, slot-valid bitmap and packet decisions of one jitter-buffer channel.
module cep_slot_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        mode,
  input  logic [3:0]  resync_count,
  input  logic        do_query,
  input  logic [15:0] query_seq,
  input  logic        query_lflag,
  input  logic        do_commit,
  input  logic        commit_keep,
  input  logic        memory_write,
  output logic        write_keep,
  output logic        write_first,
  output logic [6:0]  write_slot,
  output logic [6:0]  play_slot,
  input  logic        advance_request,
  output logic        advance_grant,
  output logic        advance_present,
  output logic        base_loaded,
  output logic [6:0]  newest,
  output logic        resync_now,
  output logic        rx_good,
  output logic        rx_late,
  output logic        rx_early,
  output logic        rx_duplicate,
  output logic        rx_lflag,
  output logic        resync,
  output logic        far_loss
);

  localparam int ROWS = 12;  // slot-valid bits in rows of eight, 93 in all

  logic [15:0] play_seq;  // sequence number of the slot before the base
  logic [6:0]  base_slot;
  logic [8:0]  play_slot_less;  // play slot minus SLOTS
  logic [6:0]  open_slot;
  logic [3:0]  run_count;
  logic        open_accepted;
  logic        open_overtaken;
  logic [6:0]  last_slot;

  assign last_slot = mode ? 7'd84 : 7'd92;

  // ARBITRATION
  // The base advance waits for a query in flight and for a commit, so a query's distance is
  // taken against the base that its decision sees. It also waits while a write is at the
  // memory inputs, so a slot committed with its last word is read only after that word.
  logic stage1_valid;

  assign advance_grant = advance_request && !do_query && !stage1_valid && !do_commit && !memory_write;

  // QUERY STAGE 1, DISTANCE AND SLOT
  // The count is the distance from the base plus one, taken from the slot before the base.
  // With no base, the subtractor gives the sequence number before the new base instead.
  // The slot sum is formed both plain and wrapped, so the decision only picks one.
  logic [15:0] count;
  logic [6:0]  count_low;
  logic        stage1_lflag;
  logic        stage1_nobase;
  logic        stage1_late;
  logic        stage1_early;
  logic [6:0]  stage1_count;
  logic [7:0]  stage1_sum;
  logic [8:0]  stage1_wrapped;

  assign count = query_seq - (base_loaded ? play_seq : 16'd1);

  // The distance is late from -32768 to -1, so the count from 0x8001 through 0xFFFF to 0; the
  // count 0x8000 is the distance +32767, which is early.
  logic count_late;
  assign count_late = count[15] ^ (count[14:0] == 15'd0);
  assign count_low = base_loaded ? count[6:0] : 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
    end else if (do_query || stage1_valid) begin
      stage1_valid <= do_query;
    end
  end

  // The first packet with L clear loads the base, so it sits at distance 0
  always_ff @(posedge clk) begin
    if (do_query) begin
      stage1_lflag <= query_lflag;
      stage1_nobase <= !base_loaded && query_lflag;
      stage1_late <= base_loaded && count_late;
      stage1_early <= base_loaded && !count_late && (count[15] || (count[14:7] != 8'd0) || (count[6:0] > last_slot));
      stage1_count <= count_low;
      stage1_sum <= {1'b0, play_slot} + {1'b0, count_low};
      stage1_wrapped <= play_slot_less + {2'b00, count_low};
    end
  end

  // QUERY DECISION
  logic [6:0] query_slot;
  logic       in_window;
  logic       query_accept;
  logic       query_out;
  logic       query_newest;
  logic [3:0] run_next;
  logic       commit_good;
  logic       commit_late;
  logic       bitmap_bit;

  assign query_slot = stage1_wrapped[8] ? stage1_sum[6:0] : stage1_wrapped[6:0];

  // Below 2 x SLOTS, so the slot always fits in seven bits
  logic unused_wrap;
  assign unused_wrap = stage1_sum[7] ^ stage1_wrapped[7];

  assign in_window = !stage1_nobase && !stage1_late && !stage1_early;
  assign query_accept = stage1_valid && !stage1_lflag && in_window && !bitmap_bit;
  assign query_out = stage1_valid && !stage1_lflag && !in_window;
  assign query_newest = stage1_valid && in_window && (stage1_lflag || !bitmap_bit) && (stage1_count > newest);
  assign run_next = run_count + 4'd1;

  assign commit_good = do_commit && commit_keep && open_accepted;
  assign commit_late = do_commit && commit_keep && open_overtaken;
  assign resync_now = (query_out || commit_late) && (run_next >= resync_count);

  // A first word may come in the cycle of its query's decision
  assign write_first = stage1_valid;
  assign write_keep = stage1_valid ? query_accept : open_accepted;
  assign write_slot = stage1_valid ? query_slot : open_slot;

  // SLOT-VALID BITMAP
  // One index serves the duplicate test, the commit and the base slot at an advance, which
  // never share a cycle. The bits sit in rows of eight, each row with its own clock enable.
  // The selected row is read and written back whole, with the column set or cleared, so that
  // no bit holds through its own feedback and synthesis keeps one clock gate per row. A wipe
  // enables every row and clears every column.
  logic [6:0]      bitmap_index;
  logic [3:0]      bitmap_row;
  logic [2:0]      bitmap_column;
  logic [ROWS-1:0] row_enable;
  logic [7:0]      column_hit;
  logic [7:0]      column_set;
  logic [7:0]      column_keep;
  logic [7:0]      row_bits [ROWS];
  logic [7:0]      row_read;
  logic [7:0]      row_write;
  logic            bitmap_wipe;
  logic            bitmap_value;

  assign bitmap_index = stage1_valid ? query_slot : (do_commit ? open_slot : base_slot);
  assign bitmap_row = bitmap_index[6:3];
  assign bitmap_column = bitmap_index[2:0];
  assign bitmap_wipe = clear || resync_now;
  assign bitmap_value = commit_good && !bitmap_wipe;
  assign row_read = row_bits[bitmap_row];
  assign bitmap_bit = row_read[bitmap_column];
  assign advance_present = bitmap_bit;

  for (genvar c = 0; c < 8; c++) begin : g_column
    assign column_hit[c] = bitmap_wipe || (bitmap_column == 3'(c));
    assign column_set[c] = column_hit[c] && bitmap_value;
    assign column_keep[c] = !column_hit[c] || bitmap_value;
  end

  assign row_write = (row_read & column_keep) | column_set;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int WIDTH = (r == ROWS - 1) ? 5 : 8;

    logic [WIDTH-1:0] bits;

    assign row_enable[r] = bitmap_wipe || ((advance_grant || commit_good) && (bitmap_row == 4'(r)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else if (row_enable[r]) begin
        bits <= row_write[WIDTH-1:0];
      end
    end

    assign row_bits[r] = 8'(bits);
  end

  // BASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_loaded <= 1'b0;
    end else if (clear || resync_now) begin
      base_loaded <= 1'b0;
    end else if (do_query && !query_lflag) begin
      base_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (do_query && !base_loaded) begin
      play_seq <= count;
    end else if (advance_grant) begin
      play_seq <= play_seq + 16'd1;
    end
  end

  // The played slot survives a resynchronization, so the slot still being read stays outside the
  // window. The base slot is kept in its own register, one ahead of the played slot, so the
  // bitmap select sees no incrementer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_slot <= '0;
      base_slot <= 7'd1;
      play_slot_less <= -9'd93;
    end else if (clear) begin
      play_slot <= '0;
      base_slot <= 7'd1;
      play_slot_less <= -{2'b00, last_slot} - 9'd1;
    end else if (advance_grant) begin
      play_slot <= base_slot;
      base_slot <= (base_slot == last_slot) ? 7'd0 : base_slot + 7'd1;
      play_slot_less <= {2'b00, base_slot} - {2'b00, last_slot} - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
    end else if (clear || resync_now) begin
      newest <= '0;
    end else if (advance_grant) begin
      if (newest != 7'd0) begin
        newest <= newest - 7'd1;
      end
    end else if (query_newest) begin
      newest <= stage1_count;
    end
  end

  // RUN COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
    end else if (clear || resync_now) begin
      run_count <= '0;
    end else if (query_out || commit_late) begin
      run_count <= run_next;
    end else if (stage1_valid) begin
      run_count <= '0;
    end
  end

  // OPEN PACKET
  // A commit may close a packet in the cycle of its own decision, when the sequencer cuts it off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_accepted <= 1'b0;
      open_overtaken <= 1'b0;
    end else if (clear || resync_now) begin
      open_accepted <= 1'b0;
      open_overtaken <= 1'b0;
    end else if (stage1_valid) begin
      open_accepted <= query_accept && !do_commit;
      open_overtaken <= 1'b0;
    end else if (do_commit) begin
      open_accepted <= 1'b0;
      open_overtaken <= 1'b0;
    end else if (advance_grant && open_accepted && (open_slot == base_slot)) begin
      open_accepted <= 1'b0;
      open_overtaken <= 1'b1;
    end
  end

  // Loaded only for an accepted packet, which keeps this bank apart from the write slot select
  always_ff @(posedge clk) begin
    if (query_accept) begin
      open_slot <= query_slot;
    end
  end

  // EVENTS
  logic event_load;

  assign event_load = stage1_valid || do_commit || rx_good || rx_late || rx_early || rx_duplicate || rx_lflag || resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_good <= 1'b0;
      rx_late <= 1'b0;
      rx_early <= 1'b0;
      rx_duplicate <= 1'b0;
      rx_lflag <= 1'b0;
      resync <= 1'b0;
    end else if (event_load) begin
      rx_good <= commit_good && !clear;
      rx_late <= ((query_out && stage1_late) || commit_late) && !clear;
      rx_early <= query_out && !stage1_late && !clear;
      rx_duplicate <= stage1_valid && !stage1_lflag && in_window && bitmap_bit && !clear;
      rx_lflag <= stage1_valid && stage1_lflag && !clear;
      resync <= resync_now && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_loss <= 1'b0;
    end else if (clear) begin
      far_loss <= 1'b0;
    end else if (stage1_valid) begin
      far_loss <= stage1_lflag;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(advance_grant && !base_loaded));
      assert (!(do_query && (stage1_valid || do_commit)));
      assert (!(do_commit && commit_keep && stage1_valid));
    end
  end

endmodule
