// Egress writer: byte pairs of each channel into the buffer SRAM, slot allocation and completion.
module cep_egress_writer (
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
  input  logic         release_valid,   // slot read out by the reader
  input  logic [4:0]   release_slot,
  output logic         write_enable,
  output logic [8:0]   write_address,
  output logic [31:0]  write_data,
  output logic [3:0]   write_mask,      // byte lanes, bit 3 for bits 31:24
  output logic         queue_push,
  output logic [4:0]   queue_slot,
  output logic [7:0]   tx_packet,
  output logic [7:0]   tx_drop,
  output logic [4:0]   free_slots,
  output logic         busy            // a slot, a write or an event still in progress
);

  localparam int SLOTS = 20;
  localparam int SLOT_WORDS = 25;

  localparam logic [1:0] WAIT = 2'd0;   // no slot yet
  localparam logic [1:0] HELD = 2'd1;   // slot taken, payload going in
  localparam logic [1:0] CTRL = 2'd2;   // payload written, control word next
  localparam logic [1:0] DROP = 2'd3;   // no slot, pairs discarded up to the last

  // CHANNEL TO SHARED LOGIC
  logic [7:0]            request;
  logic [7:0]            grant;
  logic [7:0]            returning;     // slot to give back after a stop
  logic [7:0][1:0]       state;
  logic [7:0][4:0]       slot;
  logic [7:0][6:0]       count;         // payload bytes written
  logic [7:0][1:0][15:0] pair_data;
  logic [7:0]            head;
  logic [7:0]            head_both;     // head pair holds two bytes
  logic [7:0][20:0]      head_fields;   // SEQ, L, R, OFFSET of the oldest closed packet
  logic [7:0]            seq_step;
  logic                  any_free;
  logic [4:0]            free_slot;
  logic [6:0]            next_count;

  // CHANNELS
  // Bytes wait in two pair registers and go to the SRAM as half-words under a byte mask.
  // A channel's pair waits at most eight cycles for its turn. A pair register is filled
  // again four bytes later, which covers the last pair, the control word, the one-byte
  // padded packet and its control word when such a packet follows a full one at once.
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        active;
    logic        byte_in;
    logic        pair_close;
    logic [7:0]  even_byte [2];
    logic [7:0]  odd_byte [2];
    logic [1:0]  pair_full;
    logic [1:0]  pair_last;             // pair holds the packet's last byte
    logic [1:0]  pair_both;
    logic        tail;
    logic        tail_odd;
    logic        head_full;
    logic        head_last;
    logic        pair_ready;
    logic        pair_grant;
    logic        control_grant;
    logic        packet_done;
    logic        field_push;
    logic        field_pop;
    logic        field_load;
    logic [15:0] field_seq;
    logic [4:0]  field_flags [2];
    logic [1:0]  field_count;

    assign active = chan_active[c];
    assign byte_in = active & pz_valid[c];
    assign pair_close = tail_odd | pz_last[c];
    assign head_full = pair_full[head[c]];
    assign head_last = pair_last[head[c]];
    assign head_both[c] = pair_both[head[c]];
    assign pair_data[c][0] = {even_byte[0], odd_byte[0]};
    assign pair_data[c][1] = {even_byte[1], odd_byte[1]};
    assign head_fields[c] = {field_seq, field_flags[0]};

    assign pair_ready = head_full & (state[c] != CTRL) & ~returning[c];
    assign request[c] = returning[c] | (active & (pair_ready | (state[c] == CTRL)));
    assign pair_grant = grant[c] & pair_ready;
    assign control_grant = grant[c] & ~returning[c] & (state[c] == CTRL);

    // the oldest closed packet leaves: control word written, or dropped through its last pair
    assign packet_done = control_grant | (pair_grant & head_last & ((state[c] == DROP) | ((state[c] == WAIT) & ~any_free)));

    // byte capture
    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        if (byte_in & ~tail_odd & (tail == 1'(k))) begin
          even_byte[k] <= pz_data[8*c +: 8];
        end
        if (byte_in & tail_odd & (tail == 1'(k))) begin
          odd_byte[k] <= pz_data[8*c +: 8];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_full <= '0;
        pair_last <= '0;
        pair_both <= '0;
        tail <= 1'b0;
        tail_odd <= 1'b0;
        head[c] <= 1'b0;
      end else if (!active) begin
        pair_full <= '0;
        tail <= 1'b0;
        tail_odd <= 1'b0;
        head[c] <= 1'b0;
      end else if (byte_in | pair_grant) begin
        for (int k = 0; k < 2; k++) begin
          if (byte_in & pair_close & (tail == 1'(k))) begin
            pair_full[k] <= 1'b1;
            pair_last[k] <= pz_last[c];
            pair_both[k] <= tail_odd;
          end else if (pair_grant & (head[c] == 1'(k))) begin
            pair_full[k] <= 1'b0;
          end
        end
        if (byte_in) begin
          tail <= tail ^ pair_close;
          tail_odd <= ~pair_close;
        end
        if (pair_grant) begin
          head[c] <= ~head[c];
        end
      end
    end

    // packet state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[c] <= WAIT;
      end else if (!active | control_grant) begin
        state[c] <= WAIT;
      end else if (pair_grant) begin
        case (state[c])
          WAIT: state[c] <= any_free ? (head_last ? CTRL : HELD) : (head_last ? WAIT : DROP);
          HELD: state[c] <= head_last ? CTRL : HELD;
          default: state[c] <= head_last ? WAIT : DROP;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (pair_grant & (state[c] == WAIT) & any_free) begin
        slot[c] <= free_slot;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= '0;
      end else if (!active | control_grant) begin
        count[c] <= '0;
      end else if (pair_grant & (((state[c] == WAIT) & any_free) | (state[c] == HELD))) begin
        count[c] <= next_count;
      end
    end

    // A channel that stops with a slot gives it back in a later turn, but not in a cycle in
    // which the reader frees a slot, so the slot map takes back one slot per cycle. No slot
    // is taken again before that.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        returning[c] <= 1'b0;
      end else if (grant[c] | !active) begin
        returning[c] <= (returning[c] & ~(grant[c] & ~release_valid)) | (~active & ((state[c] == HELD) | (state[c] == CTRL)));
      end
    end

    // control fields
    // A padded packet can close before the control word of the packet ahead is written, so
    // two sets are kept. SEQ is kept for the older one only, because the next packet carries
    // SEQ + 1; when the older one leaves, the step bit adds the one.
    assign field_push = byte_in & pz_last[c];
    assign field_pop = packet_done;
    assign field_load = field_push & ((field_count == 2'd0) | ((field_count == 2'd1) & field_pop));

    always_ff @(posedge clk) begin
      if (field_load) begin
        field_seq <= pz_seq[16*c +: 16];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seq_step[c] <= 1'b0;
      end else if (field_load | (field_pop & (field_count == 2'd2))) begin
        seq_step[c] <= ~field_load;
      end
    end

    always_ff @(posedge clk) begin
      if (field_load) begin
        field_flags[0] <= {pz_lflag[c], pz_rflag[c], pz_offset[3*c +: 3]};
      end else if (field_pop & (field_count == 2'd2)) begin
        field_flags[0] <= field_flags[1];
      end
    end

    always_ff @(posedge clk) begin
      if (field_push & ~field_load) begin
        field_flags[1] <= {pz_lflag[c], pz_rflag[c], pz_offset[3*c +: 3]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        field_count <= '0;
      end else if (!active) begin
        field_count <= '0;
      end else if (field_push ^ field_pop) begin
        field_count <= field_push ? field_count + 2'd1 : field_count - 2'd1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(byte_in & pair_full[tail] & !(pair_grant & (head[c] == tail))));
    assert property (@(posedge clk) disable iff (!rst_n) !(field_push & (field_count == 2'd2) & !field_pop));
    assert property (@(posedge clk) disable iff (!rst_n) !(field_pop & (field_count == 2'd0)));
    assert property (@(posedge clk) disable iff (!rst_n) !(field_pop & (field_count == 2'd2) & seq_step[c]));
    assert property (@(posedge clk) disable iff (!rst_n) !(byte_in & pz_first[c] & tail_odd));
    assert property (@(posedge clk) disable iff (!rst_n) !(byte_in & pz_pad[c] & !pz_last[c]));
  end

  // WRITE TURNS
  // The channels own the write port in turn, one cycle each.
  logic [2:0] turn;
  logic       turn_request;

  assign turn_request = request[turn];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      grant[i] = request[i] & (turn == 3'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if ((|chan_active) | (|returning)) begin
      turn <= turn + 3'd1;
    end
  end

  // OPERATION OF THE TURN
  logic        turn_returning;
  logic [1:0]  turn_state;
  logic [4:0]  turn_slot;
  logic [6:0]  turn_count;
  logic [15:0] turn_data;
  logic [20:0] turn_fields;
  logic [15:0] turn_seq;
  logic        give_back;
  logic        control;
  logic        allocate;
  logic        drop;
  logic        write;
  logic [4:0]  target_slot;
  logic [4:0]  target_word;

  assign turn_returning = returning[turn];
  assign turn_state = state[turn];
  assign turn_slot = slot[turn];
  assign turn_count = count[turn];
  assign turn_data = pair_data[turn][head[turn]];
  assign turn_fields = head_fields[turn];
  assign turn_seq = turn_fields[20:5] + {15'd0, seq_step[turn]};

  assign give_back = turn_request & turn_returning & ~release_valid;
  assign control = turn_request & ~turn_returning & (turn_state == CTRL);
  assign allocate = turn_request & ~turn_returning & (turn_state == WAIT);
  assign drop = allocate & ~any_free;
  assign write = turn_request & ~turn_returning & ~drop & (turn_state != DROP);
  assign next_count = turn_count + (head_both[turn] ? 7'd2 : 7'd1);
  assign target_slot = allocate ? free_slot : turn_slot;
  assign target_word = control ? 5'd0 : turn_count[6:2] + 5'd1;

  function automatic logic [8:0] slot_base(input logic [4:0] index);
    logic [8:0] base;
    base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      base |= (index == 5'(s)) ? 9'(SLOT_WORDS * s) : 9'd0;
    end
    return base;
  endfunction

  // SRAM WRITE REGISTERS
  // A pair goes to both halves of the word and the mask picks one. Bits 10:0 of the control
  // word carry the channel, the mode and the real payload length to the reader.
  logic [1:0] half_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else if (write | write_enable) begin
      write_enable <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_address <= slot_base(target_slot) + {4'd0, target_word};
      write_data <= control ? {turn_seq, turn_fields[4:0], turn, chan_mode[turn], turn_count} : {turn_data, turn_data};
      half_mask <= {control | ~turn_count[1], control | turn_count[1]};
    end
  end

  assign write_mask = {half_mask[1], half_mask[1], half_mask[0], half_mask[0]};

  // SLOT MAP
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] freed;
  logic             take_slot;
  logic             free_one;
  logic [4:0]       freed_slot;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_slot = 5'(s);
      end
    end
  end

  assign any_free = |slot_free;
  assign take_slot = allocate & any_free;
  assign free_one = release_valid | give_back;
  assign freed_slot = release_valid ? release_slot : turn_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      taken[s] = take_slot & (free_slot == 5'(s));
      freed[s] = free_one & (freed_slot == 5'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else if (take_slot | free_one) begin
      slot_free <= (slot_free & ~taken) | freed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots <= 5'(SLOTS);
    end else if (take_slot ^ free_one) begin
      free_slots <= free_one ? free_slots + 5'd1 : free_slots - 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (taken & freed) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (freed & slot_free) == '0);

  // COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_push <= 1'b0;
    end else if (control | queue_push) begin
      queue_push <= control;
    end
  end

  always_ff @(posedge clk) begin
    if (control) begin
      queue_slot <= turn_slot;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_packet <= '0;
    end else if (control | (|tx_packet)) begin
      tx_packet <= grant & {8{control}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_drop <= '0;
    end else if (drop | (|tx_drop)) begin
      tx_drop <= grant & {8{drop}};
    end
  end

  assign busy = (|request) | write_enable | queue_push | (|tx_packet) | (|tx_drop);

endmodule
