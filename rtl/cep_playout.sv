// Playout reader of one jitter-buffer channel, with AIS and all-ones fill.
module cep_playout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        active,
  input  logic        mode,
  input  logic [6:0]  start_depth,
  input  logic        base_loaded,
  input  logic [6:0]  newest,
  input  logic        resync_now,
  output logic        advance_request,
  input  logic        advance_grant,
  input  logic        advance_present,
  output logic        read_request,
  output logic [3:0]  read_word,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  output logic        pb_valid,
  output logic [7:0]  pb_data,
  input  logic        pb_credit,
  output logic [3:0]  unread_words,
  output logic        play_missing,
  output logic        playing
);

  // UNIT STATE
  // A unit is one slot time on the line, 85 bytes (DS3) or 96 bytes (E3), played from a slot or generated.
  logic        unit_busy;
  logic        unit_present;
  logic [2:0]  subframe;         // of the unit being generated, or of the last unit played
  logic [6:0]  byte_index;
  logic [2:0]  block;            // next overhead bit of the subframe
  logic        unit_parity;
  logic        frame_parity;     // information bits since the last subframe 0
  logic        previous_parity;  // information bits of the previous M-frame
  logic        frame_seen;
  logic        ais_restart;
  logic [2:0]  credits;
  logic        word_valid;
  logic [63:0] read_word_data;

  // UNIT START
  // A local copy of active keeps the long wire from the register file off the unit start path
  logic       running;
  logic       boundary;
  logic       start_ready;
  logic       begin_slot;
  logic       begin_fill;
  logic [2:0] next_subframe;

  assign boundary = running && !unit_busy;
  assign advance_request = boundary && start_ready;
  assign begin_slot = advance_grant;
  assign begin_fill = boundary && !start_ready;
  assign next_subframe = ((ais_restart && begin_fill) || (subframe >= 3'd6)) ? 3'd0 : subframe + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (running != (active && !clear)) begin
      running <= active && !clear;
    end
  end

  // The start decision is registered to keep the depth compare off the base advance path.
  // A resynchronization in the same cycle must not leave a stale start behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
    end else if (clear || resync_now) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= playing || (base_loaded && (newest >= start_depth));
    end
  end

  // OVERHEAD POSITION
  // The overhead bit of block b is unit bit 85 b, in byte 85 b / 8 at bit 85 b mod 8.
  logic [6:0] overhead_byte;
  logic [2:0] overhead_place;
  logic       overhead_here;

  always_comb begin
    case (block)
      3'd0:    overhead_byte = 7'd0;
      3'd1:    overhead_byte = 7'd10;
      3'd2:    overhead_byte = 7'd21;
      3'd3:    overhead_byte = 7'd31;
      3'd4:    overhead_byte = 7'd42;
      3'd5:    overhead_byte = 7'd53;
      3'd6:    overhead_byte = 7'd63;
      default: overhead_byte = 7'd74;
    endcase
  end

  assign overhead_place = 3'(block * 3'd5);
  assign overhead_here = (byte_index == overhead_byte);

  // BYTE SOURCE
  logic       emit;
  logic       last_byte;
  logic       word_end;
  logic [7:0] slot_byte;
  logic [7:0] ais_byte;
  logic [7:0] next_byte;
  logic       overhead_bit;
  logic       byte_parity;

  assign emit = running && unit_busy && (credits != 3'd0) && (!unit_present || word_valid);
  assign last_byte = (byte_index == (mode ? 7'd95 : 7'd84));
  assign word_end = (byte_index[2:0] == 3'd7);
  assign slot_byte = read_word_data[8 * (7 - byte_index[2:0]) +: 8];

  always_comb begin
    case (block)
      3'd0: begin
        case (subframe)
          3'd0, 3'd1, 3'd5: overhead_bit = 1'b1;
          3'd2, 3'd3:       overhead_bit = previous_parity;
          default:          overhead_bit = 1'b0;
        endcase
      end
      3'd1, 3'd7: overhead_bit = 1'b1;
      default:    overhead_bit = 1'b0;
    endcase
  end

  // Information bits alternate 1010 from each overhead bit, and every overhead bit sits at an
  // odd or even unit bit as its block number. A byte therefore carries 1010 (even block) or
  // 0101, inverted after an overhead bit in it.
  logic [7:0] after_overhead;
  logic [7:0] at_overhead;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      after_overhead[7 - i] = overhead_here && (3'(i) > overhead_place);
      at_overhead[7 - i] = overhead_here && (3'(i) == overhead_place);
    end
  end

  assign ais_byte = (({4{2'b10}} ^ {8{block[0]}} ^ after_overhead) & ~at_overhead) | ({8{overhead_bit}} & at_overhead);

  assign next_byte = unit_present ? slot_byte : (mode ? 8'hFF : ais_byte);
  assign byte_parity = (^next_byte) ^ (overhead_here && next_byte[3'd7 - overhead_place]);

  // UNIT SEQUENCE
  // A generated unit takes the next subframe at its start. A played slot names its own
  // subframe in the OFFSET field of its last word, which is taken at its end. Idle AIS starts
  // at subframe 0 after an enable and after a resynchronization that stops playing; every
  // other generated unit, idle or missing, takes the subframe after the last one sent.
  logic generated;
  logic unit_end;

  assign generated = begin_fill || (begin_slot && !advance_present);
  assign unit_end = emit && last_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy <= 1'b0;
      unit_present <= 1'b0;
      ais_restart <= 1'b1;
    end else if (clear) begin
      unit_busy <= 1'b0;
      unit_present <= 1'b0;
      ais_restart <= 1'b1;
    end else if (begin_slot || begin_fill || unit_end || resync_now) begin
      if (begin_slot || begin_fill) begin
        unit_busy <= 1'b1;
        unit_present <= begin_slot && advance_present;
      end else if (unit_end) begin
        unit_busy <= 1'b0;
      end
      if (resync_now && playing) begin
        ais_restart <= 1'b1;
      end else if (begin_slot || begin_fill) begin
        ais_restart <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe <= '0;
    end else if (clear) begin
      subframe <= '0;
    end else if (generated) begin
      subframe <= next_subframe;
    end else if (unit_end && unit_present) begin
      subframe <= read_word_data[18:16];
    end
  end

  // Reset like control state, so that synthesis folds the unit start into the bank's clock enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= '0;
      block <= '0;
    end else if (begin_slot || begin_fill) begin
      byte_index <= '0;
      block <= '0;
    end else if (emit) begin
      byte_index <= byte_index + 7'd1;
      if (overhead_here) begin
        block <= block + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playing <= 1'b0;
    end else if (clear || resync_now) begin
      playing <= 1'b0;
    end else if (begin_slot) begin
      playing <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_missing <= 1'b0;
    end else if (play_missing || begin_slot) begin
      play_missing <= begin_slot && !advance_present && !clear;
    end
  end

  // SLOT READS
  // A read may wait one cycle behind a write. The byte index then holds, because the word
  // it names is not there yet.
  assign read_word = byte_index[6:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      word_valid <= 1'b0;
    end else if (clear) begin
      read_request <= 1'b0;
      word_valid <= 1'b0;
    end else if (begin_slot || read_request || read_valid || emit) begin
      read_request <= (begin_slot && advance_present) || (emit && unit_present && word_end && !last_byte) || (read_request && !read_grant);
      if (read_valid) begin
        word_valid <= 1'b1;
      end else if (begin_slot || (emit && word_end)) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Captured straight from the macro output
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_word_data <= read_data;
    end
  end

  // Words of the slot being played that are not yet read. A missing slot counts down as it is sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread_words <= '0;
    end else if (clear) begin
      unread_words <= '0;
    end else if (begin_slot) begin
      unread_words <= mode ? 4'd12 : 4'd11;
    end else if (begin_fill) begin
      unread_words <= '0;
    end else if (unread_words != 4'd0) begin
      if (unit_present ? read_grant : (emit && (word_end || last_byte))) begin
        unread_words <= unread_words - 4'd1;
      end
    end
  end

  // BYTE LINK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else if (clear) begin
      credits <= 3'd4;
    end else if (emit || pb_credit) begin
      credits <= credits + 3'(pb_credit) - 3'(emit);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
    end else if (clear) begin
      pb_valid <= 1'b0;
    end else if (emit || pb_valid) begin
      pb_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pb_data <= next_byte;
    end
  end

  // P-BIT PARITY
  logic       unit_total;
  logic [2:0] finished_subframe;

  assign unit_total = unit_parity ^ byte_parity;
  assign finished_subframe = unit_present ? read_word_data[18:16] : subframe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_parity <= 1'b0;
      frame_parity <= 1'b0;
      previous_parity <= 1'b0;
      frame_seen <= 1'b0;
    end else if (clear) begin
      unit_parity <= 1'b0;
      frame_parity <= 1'b0;
      previous_parity <= 1'b0;
      frame_seen <= 1'b0;
    end else if (emit) begin
      if (last_byte) begin
        unit_parity <= 1'b0;
        if (finished_subframe == 3'd0) begin
          previous_parity <= frame_seen && frame_parity;
          frame_parity <= unit_total;
          frame_seen <= 1'b1;
        end else begin
          frame_parity <= frame_parity ^ unit_total;
        end
      end else begin
        unit_parity <= unit_total;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (credits <= 3'd4);
      assert (!(read_valid && word_valid));
    end
  end

endmodule
