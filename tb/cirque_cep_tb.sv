`timescale 1ns/1ps

module cirque_cep_tb;

  // CONSTANTS
  localparam int CHANNELS = 8;
  localparam int HISTORY = 1 << 18;
  localparam int MAX_PACKETS = 2048;
  localparam int MAX_SLOTS = 256;
  localparam int DS3_BITS = 680;
  localparam int E3_BITS = 768;
  localparam int DS3_FRAME = 4760;
  localparam int E3_FRAME = 1536;
  localparam int LINE_RATE_DS3 = 44736;          // bits per 100,000 core cycles
  localparam int LINE_RATE_E3 = 34368;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_DS3 = 1;
  localparam int SOURCE_E3 = 2;
  localparam int SOURCE_DS3_VECTOR = 3;
  localparam int SOURCE_E3_VECTOR = 4;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_EGRESS = 12'h004;
  localparam logic [11:0] REG_SUMMARY = 12'h008;
  localparam logic [11:0] CTRL = 12'h00;
  localparam logic [11:0] STATUS = 12'h04;
  localparam logic [11:0] EVENTS = 12'h08;
  localparam logic [11:0] TX_PACKETS = 12'h20;
  localparam logic [11:0] TX_DROPS = 12'h24;
  localparam logic [11:0] RX_GOOD = 12'h28;
  localparam logic [11:0] RX_LATE = 12'h2C;
  localparam logic [11:0] RX_EARLY = 12'h30;
  localparam logic [11:0] RX_DUPLICATE = 12'h34;
  localparam logic [11:0] RX_MALFORMED = 12'h38;
  localparam logic [11:0] RX_LFLAG = 12'h3C;
  localparam logic [11:0] PLAY_MISSING = 12'h40;
  localparam logic [11:0] PBIT_ERRORS = 12'h44;
  localparam logic [31:0] CHIP_ID = 32'h4345_5001;
  localparam logic [31:0] CTRL_RESET = 32'h0008_0400;
  localparam logic [31:0] CTRL_MASK = 32'h000F_7F03;
  localparam logic [9:0] ALIGNMENT_WORD = 10'b1111010000;
  localparam int CANDIDATES = 43;                // FRAMER_CANDIDATES of the top
  localparam int ROTATION_BITS = 19040;
  localparam int MAX_LOCKS = 16;

  // CLOCKS AND DUT
  real period_ns;
  real apb_period_ns;
  string test_name;
  longint cycle = 0;

  logic clk_core = 0;
  logic clk_apb = 0;
  logic rst_core_n = 0;
  logic rst_apb_n = 0;
  logic [7:0] line_rx_data = 0;
  logic [7:0] line_rx_valid = 0;
  logic [7:0] line_tx_req = 0;
  wire [7:0] line_tx_data;
  wire [7:0] line_tx_valid;
  wire [79:0] fill_level;
  wire pkt_tx_valid;
  logic pkt_tx_ready = 0;
  wire [31:0] pkt_tx_data;
  wire pkt_tx_sop;
  wire pkt_tx_eop;
  wire [2:0] pkt_tx_nbytes;
  wire [2:0] pkt_tx_chan;
  logic pkt_rx_valid = 0;
  wire pkt_rx_ready;
  logic [31:0] pkt_rx_data = 0;
  logic pkt_rx_sop = 0;
  logic pkt_rx_eop = 0;
  logic [2:0] pkt_rx_nbytes = 0;
  logic [2:0] pkt_rx_chan = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  cirque_cep dut (
    .clk_core(clk_core), .clk_apb(clk_apb), .rst_core_n(rst_core_n), .rst_apb_n(rst_apb_n),
    .line_rx_data(line_rx_data), .line_rx_valid(line_rx_valid), .line_tx_req(line_tx_req),
    .line_tx_data(line_tx_data), .line_tx_valid(line_tx_valid), .fill_level(fill_level),
    .pkt_tx_valid(pkt_tx_valid), .pkt_tx_ready(pkt_tx_ready), .pkt_tx_data(pkt_tx_data),
    .pkt_tx_sop(pkt_tx_sop), .pkt_tx_eop(pkt_tx_eop), .pkt_tx_nbytes(pkt_tx_nbytes),
    .pkt_tx_chan(pkt_tx_chan),
    .pkt_rx_valid(pkt_rx_valid), .pkt_rx_ready(pkt_rx_ready), .pkt_rx_data(pkt_rx_data),
    .pkt_rx_sop(pkt_rx_sop), .pkt_rx_eop(pkt_rx_eop), .pkt_rx_nbytes(pkt_rx_nbytes),
    .pkt_rx_chan(pkt_rx_chan),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // RESULT BOOKKEEPING
  int test_number = -1;
  int errors = 0;
  int group_errors = 0;
  int monitor_errors = 0;
  bit armed = 0;

  task automatic fail(input string text);
    errors++;
    group_errors++;
    if (errors <= 80) $display("%0t ERROR %s", $time, text);
  endtask

  function automatic void monitor_fail(input string text);
    errors++;
    monitor_errors++;
    if (errors <= 80) $display("%0t ERROR %s", $time, text);
  endfunction

  task automatic check(input bit condition, input string text);
    if (!condition) fail(text);
  endtask

  task automatic group_start();
    group_errors = 0;
  endtask

  task automatic group_end(input string name);
    if (group_errors == 0) $display("CHECK %s: pass", name);
    else $display("CHECK %s: FAIL (%0d)", name, group_errors);
  endtask

  // VECTORS
  bit ds3_stream_vector [0:39999];
  bit e3_stream_vector [0:19999];
  bit ds3_ais_vector [0:4759];
  logic [39:0] ds3_packet_vector [0:4095];
  logic [39:0] e3_packet_vector [0:4095];
  logic [31:0] ds3_lock_vector [0:0];
  logic [31:0] e3_lock_vector [0:1];
  int ds3_packet_words = 0;
  int e3_packet_words = 0;

  task automatic load_vectors();
    for (int i = 0; i < 4096; i++) begin
      ds3_packet_vector[i] = '1;
      e3_packet_vector[i] = '1;
    end
    ds3_lock_vector[0] = '1;
    e3_lock_vector[0] = '1;
    e3_lock_vector[1] = '1;
    $readmemb("tb/vectors/ds3_stream.mem", ds3_stream_vector);
    $readmemb("tb/vectors/e3_stream.mem", e3_stream_vector);
    $readmemb("tb/vectors/ds3_ais.mem", ds3_ais_vector);
    $readmemh("tb/vectors/ds3_packets.mem", ds3_packet_vector);
    $readmemh("tb/vectors/e3_packets.mem", e3_packet_vector);
    $readmemh("tb/vectors/ds3_lock.mem", ds3_lock_vector);
    $readmemh("tb/vectors/e3_lock.mem", e3_lock_vector);
    while (ds3_packet_words < 4096 && ds3_packet_vector[ds3_packet_words] !== '1) ds3_packet_words++;
    while (e3_packet_words < 4096 && e3_packet_vector[e3_packet_words] !== '1) e3_packet_words++;
    if (ds3_packet_words < 230 || e3_packet_words < 250 || ds3_lock_vector[0] === '1 || e3_lock_vector[1] === '1)
      fail($sformatf("vector files incomplete: %0d DS3 words, %0d E3 words", ds3_packet_words, e3_packet_words));
  endtask

  // LINE STREAM GENERATOR
  int gen_source [CHANNELS];
  int gen_origin [CHANNELS];
  int gen_phase [CHANNELS];
  int gen_position [CHANNELS];
  int gen_frame [CHANNELS];
  bit [31:0] gen_random [CHANNELS];
  bit gen_parity [CHANNELS];
  bit gen_last_parity [CHANNELS];
  bit [9:0] gen_recent [CHANNELS];
  int gen_alarm_from [CHANNELS];                 // DS3 X-bits 0, E3 A-bit 1, in these frames
  int gen_alarm_to [CHANNELS];
  int gen_f_error_at [CHANNELS];
  int gen_f_error_count [CHANNELS];
  int gen_f_error_last [CHANNELS];
  bit [63:0] gen_p_errors [CHANNELS];
  bit [63:0] gen_m_errors [CHANNELS];
  bit [63:0] gen_fas_errors [CHANNELS];
  int gen_m_error_last [CHANNELS];
  int gen_fas_error_last [CHANNELS];
  int gen_seed [CHANNELS];
  int phase_request [CHANNELS];
  bit pattern_request [CHANNELS];
  bit gen_pattern [CHANNELS];                    // DS3 information bits repeat FF 00 00 FF
  int gen_info_count [CHANNELS];
  bit [2:0] gen_m_which [CHANNELS];              // M1 to M3 inverted in an errored M-frame
  int gen_m_loss_frame [CHANNELS];
  int gen_loss_last [CHANNELS];
  int gen_slip [CHANNELS];                       // bits dropped (above 0) or inserted after the next loss
  int gen_drop [CHANNELS];
  int gen_insert [CHANNELS];
  int slip_count [CHANNELS];
  int slip_index [CHANNELS][MAX_LOCKS];
  int slip_shift [CHANNELS][MAX_LOCKS];

  bit sent [CHANNELS][HISTORY];
  int rx_index [CHANNELS];
  int rx_limit [CHANNELS];
  bit rx_on [CHANNELS];
  int rx_step [CHANNELS];                        // 0 feeds a bit in every cycle
  int rx_accumulator [CHANNELS];

  function automatic bit random_bit(int c);
    bit [31:0] x;
    x = gen_random[c];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    gen_random[c] = x;
    return x[11];
  endfunction

  function automatic void generator_reset(int c, int source);
    gen_source[c] = source;
    gen_seed[c] = gen_seed[c] + 1;
    gen_random[c] = 32'h9E37_79B9 ^ (32'(c) << 24) ^ (32'(gen_seed[c]) << 8) ^ 32'h5A5;
    if (source == SOURCE_E3) gen_origin[c] = (c * 331 + 100) % E3_FRAME;
    else begin
      // Phases under 43 lock from the first candidate base at any candidate count. The workload
      // locks on both ends of that range, and the disable run asks for phases that may wait for
      // the base to move.
      if (phase_request[c] >= 0) gen_phase[c] = phase_request[c];
      else if (test_number == 0) gen_phase[c] = c % 2 ? 42 : 0;
      else gen_phase[c] = (3 + 5 * c + 23 * test_number + 9 * gen_seed[c]) % 43;
      gen_origin[c] = (85 * ((13 * c + 7 + gen_seed[c]) % 56) + (85 - gen_phase[c]) % 85) % DS3_FRAME;
    end
    gen_position[c] = gen_origin[c];
    gen_frame[c] = 0;
    gen_pattern[c] = pattern_request[c];
    gen_info_count[c] = 0;
    gen_m_which[c] = 3'b001;
    gen_m_loss_frame[c] = -8;
    gen_loss_last[c] = -1;
    gen_slip[c] = 0;
    gen_drop[c] = 0;
    gen_insert[c] = 0;
    slip_count[c] = 0;
    gen_parity[c] = 0;
    gen_last_parity[c] = 0;
    gen_recent[c] = 0;
    gen_alarm_from[c] = 1 << 30;
    gen_alarm_to[c] = 1 << 30;
    gen_f_error_at[c] = 1 << 30;
    gen_f_error_count[c] = 0;
    gen_f_error_last[c] = -1;
    gen_p_errors[c] = 0;
    gen_m_errors[c] = 0;
    gen_fas_errors[c] = 0;
    gen_m_error_last[c] = -1;
    gen_fas_error_last[c] = -1;
    rx_index[c] = 0;
    rx_limit[c] = HISTORY;
    rx_accumulator[c] = (c * 12345) % 100000;
  endfunction

  function automatic bit ds3_next(int c);
    int position;
    int subframe;
    int block;
    int column;
    int frame;
    bit b;
    position = gen_position[c];
    subframe = position / DS3_BITS;
    block = (position % DS3_BITS) / 85;
    column = position % 85;
    frame = gen_frame[c];
    if (column == 0) begin
      case (block)
        0: begin
          if (subframe < 2) b = !(frame >= gen_alarm_from[c] && frame < gen_alarm_to[c]);
          else if (subframe < 4) begin
            b = gen_last_parity[c];
            if (frame < 64 && gen_p_errors[c][frame] && (subframe == 2 || frame % 2 == 0)) b = !b;
          end else begin
            b = (subframe == 5);
            if (frame < 64 && gen_m_errors[c][frame] && gen_m_which[c][subframe - 4]) begin
              b = !b;
              gen_m_error_last[c] = rx_index[c];

              // loss at the first wrong M-bit of an M-frame with another errored M-frame among the three before
              if (subframe == 4 || !gen_m_which[c][0] && (subframe == 5 || !gen_m_which[c][1]))
                for (int back = 1; back <= 3; back++)
                  if (frame - back > gen_m_loss_frame[c] && frame - back >= 0 && gen_m_errors[c][frame - back]) begin
                    gen_m_loss_frame[c] = frame;
                    gen_loss_last[c] = rx_index[c];
                    break;
                  end
            end
          end
        end
        1, 7: b = 1;
        3, 5: b = 0;
        default: b = gen_pattern[c] ? 1'b0 : random_bit(c);
      endcase
      if (block % 2 == 1 && rx_index[c] >= gen_f_error_at[c] && gen_f_error_count[c] > 0) begin
        b = !b;
        gen_f_error_count[c]--;
        gen_f_error_last[c] = rx_index[c];
        if (gen_f_error_count[c] == 0) gen_loss_last[c] = rx_index[c];
      end
    end else begin
      if (gen_pattern[c]) begin
        b = (gen_info_count[c] % 32) < 8 || (gen_info_count[c] % 32) >= 24;
        gen_info_count[c]++;
      end else b = random_bit(c);
      gen_parity[c] ^= b;
    end
    position++;
    if (position == DS3_FRAME) begin
      position = 0;
      gen_frame[c]++;
      gen_last_parity[c] = gen_parity[c];
      gen_parity[c] = 0;
    end
    gen_position[c] = position;
    return b;
  endfunction

  // Random E3 bits never complete a false alignment word, so the lock point is exact.
  function automatic bit e3_next(int c);
    int position;
    int frame;
    bit b;
    position = gen_position[c];
    frame = gen_frame[c];
    if (position < 10) begin
      b = ALIGNMENT_WORD[9 - position];
      if (position == 4 && frame < 64 && gen_fas_errors[c][frame]) b = !b;
      if (position == 9 && frame < 64 && gen_fas_errors[c][frame]) gen_fas_error_last[c] = rx_index[c];
    end else if (position == 10) begin
      b = (frame >= gen_alarm_from[c] && frame < gen_alarm_to[c]);
    end else begin
      b = random_bit(c);
      if ({gen_recent[c][8:0], b} == ALIGNMENT_WORD) b = !b;
    end
    gen_recent[c] = {gen_recent[c][8:0], b};
    position++;
    if (position == E3_FRAME) begin
      position = 0;
      gen_frame[c]++;
    end
    gen_position[c] = position;
    return b;
  endfunction

  // A slip takes effect at the bit after a loss, so the search restarts on the new phase.
  function automatic void ds3_slip(int c);
    if (gen_slip[c] == 0 || gen_loss_last[c] != rx_index[c] - 1) return;
    if (slip_count[c] < MAX_LOCKS) begin
      slip_index[c][slip_count[c]] = rx_index[c];
      slip_shift[c][slip_count[c]] = (slip_count[c] > 0 ? slip_shift[c][slip_count[c] - 1] : 0) + gen_slip[c];
      slip_count[c]++;
    end
    gen_phase[c] = ((gen_phase[c] - gen_slip[c]) % 85 + 85) % 85;
    if (gen_slip[c] > 0) gen_drop[c] = gen_slip[c];
    else gen_insert[c] = -gen_slip[c];
    gen_slip[c] = 0;
  endfunction

  function automatic bit next_line_bit(int c);
    if (gen_source[c] == SOURCE_DS3) begin
      ds3_slip(c);
      while (gen_drop[c] > 0) begin
        void'(ds3_next(c));
        gen_drop[c]--;
      end
      if (gen_insert[c] > 0) begin
        gen_insert[c]--;
        return random_bit(c);
      end
    end
    case (gen_source[c])
      SOURCE_DS3: return ds3_next(c);
      SOURCE_E3: return e3_next(c);
      SOURCE_DS3_VECTOR: return ds3_stream_vector[rx_index[c]];
      SOURCE_E3_VECTOR: return e3_stream_vector[rx_index[c]];
      default: return 1'b1;
    endcase
  endfunction

  // Place of a stream bit in its DS3 M-frame or E3 frame, after the slips before it.
  function automatic int frame_position(int c, int index, int frame_bits);
    int shift;
    shift = 0;
    for (int n = 0; n < slip_count[c]; n++) if (index >= slip_index[c][n]) shift = slip_shift[c][n];
    return ((gen_origin[c] + index + shift) % frame_bits + frame_bits) % frame_bits;
  endfunction

  // Stream index of the first bit of a DS3 M-frame or E3 frame at or after index.
  function automatic int frame_start_at_or_after(int c, int index, int frame_bits);
    return index + ((frame_bits - frame_position(c, index, frame_bits)) % frame_bits);
  endfunction

  // FRAMER REFERENCE
  function automatic int predict_ds3_mark(int c, int from);
    int position;
    int fcount;
    int subframe;
    int previous;
    int mcount;
    bit older;
    bit newer;
    bit b;
    bit at_zero;
    int i;
    position = 0;
    fcount = 0;
    subframe = -1;
    mcount = 0;
    older = 0;
    newer = 0;
    i = from + ((gen_phase[c] - from % 85 + 85) % 85);
    for (; i < rx_index[c]; i += 85) begin
      b = sent[c][i];
      if (position % 2 == 1) begin
        if (b == (position == 1 || position == 7)) begin
          if (fcount < 8) fcount++;
          position = (position + 1) % 8;
        end else begin
          fcount = 0;
          subframe = -1;
          mcount = 0;
        end
      end else begin
        at_zero = (position == 0);
        position = (position + 1) % 8;
        if (at_zero) begin
          if (fcount == 8) begin
            previous = subframe;
            if (subframe >= 0) begin
              subframe = (subframe + 1) % 7;
              if (subframe >= 4 && b != (subframe == 5)) begin
                subframe = -1;
                mcount = 0;
              end else if (subframe == 6 && mcount < 2) mcount++;
            end
            if (previous < 0 && !older && newer && !b) begin
              subframe = 6;
              mcount = 1;
            end
          end
          older = newer;
          newer = b;
          if (fcount == 8 && subframe == 6 && mcount == 2) return i;
        end
      end
    end
    return -1;
  endfunction

  // The candidate count is a parameter, so a phase outside the first base may lock only after the
  // base has moved once or more, each move 19,040 bits after the search started.
  function automatic bit ds3_mark_possible(int c, int from, int mark);
    for (int k = 0; k < 4; k++) if (predict_ds3_mark(c, from + k * 19040) == mark) return 1;
    return 0;
  endfunction

  // Exact DS3 mark of a search that starts at bit from with base 0, following the base through its
  // rotations, and the candidate that takes the lock.
  int predicted_candidate;

  function automatic int predict_ds3_lock(int c, int from);
    int base;
    int mark;
    base = 0;
    predicted_candidate = -1;
    for (int r = 0; r < 4; r++) begin
      if ((gen_phase[c] - base + 85) % 85 < CANDIDATES) begin
        mark = predict_ds3_mark(c, from + r * ROTATION_BITS);
        if (mark >= 0 && mark < from + (r + 1) * ROTATION_BITS) begin
          predicted_candidate = (gen_phase[c] - base + 85) % 85;
          return mark;
        end
      end
      base = (base + CANDIDATES) % 85;
    end
    return -1;
  endfunction

  function automatic int predict_e3_mark(int c, int from);
    int last;
    last = frame_start_at_or_after(c, (from < 9 ? 9 : from) - 9, E3_FRAME) + 9;
    return last + 2 * E3_FRAME + 759;
  endfunction

  // LINE TRANSMIT SIDE
  bit tx_history [CHANNELS][HISTORY];
  int tx_count [CHANNELS];
  int tx_epoch_start [CHANNELS];
  bit req_on [CHANNELS];
  int req_step [CHANNELS];
  int req_accumulator [CHANNELS];
  bit known_disabled [CHANNELS];
  logic [7:0] req_delay [1:3];
  logic [7:0] exempt_delay [1:3];
  int core_release_edges = 0;
  int core_reset_edges = 0;

  always @(posedge clk_core) begin
    logic [7:0] rx_valid_next;
    logic [7:0] rx_data_next;
    logic [7:0] req_next;
    bit take;
    bit b;
    cycle <= cycle + 1;
    if (rst_core_n) begin
      core_release_edges = core_release_edges + 1;
      core_reset_edges = 0;
    end else begin
      core_release_edges = 0;
      core_reset_edges = core_reset_edges + 1;
    end

    // receive feed
    rx_valid_next = 0;
    rx_data_next = 0;
    req_next = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      take = 0;
      if (rx_on[c] && rx_index[c] < rx_limit[c]) begin
        if (rx_step[c] == 0) take = 1;
        else begin
          rx_accumulator[c] += rx_step[c];
          if (rx_accumulator[c] >= 100000) begin
            rx_accumulator[c] -= 100000;
            take = 1;
          end
        end
      end
      if (take) begin
        b = next_line_bit(c);
        sent[c][rx_index[c]] = b;
        rx_index[c]++;
        rx_valid_next[c] = 1;
        rx_data_next[c] = b;
      end
      if (req_on[c]) begin
        if (req_step[c] == 0) req_next[c] = 1;
        else begin
          req_accumulator[c] += req_step[c];
          if (req_accumulator[c] >= 100000) begin
            req_accumulator[c] -= 100000;
            req_next[c] = 1;
          end
        end
      end
    end
    line_rx_valid <= rx_valid_next;
    line_rx_data <= rx_data_next;
    line_tx_req <= req_next;

    // transmit answers, three cycles after each request
    if (armed) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!rst_core_n) begin
          if (core_reset_edges >= 2 && line_tx_valid[c] !== 1'b0)
            monitor_fail($sformatf("line_tx_valid[%0d] high during core reset", c));
        end else if (line_tx_valid[c] === 1'b1 && req_delay[3][c] !== 1'b1) begin
          monitor_fail($sformatf("line_tx_valid[%0d] without a request three cycles before", c));
        end else if (line_tx_valid[c] !== 1'b1 && req_delay[3][c] === 1'b1 && !exempt_delay[3][c]) begin
          monitor_fail($sformatf("request on channel %0d not answered after three cycles", c));
        end
        if (line_tx_valid[c] !== 1'b1 && line_tx_data[c] !== 1'b0)
          monitor_fail($sformatf("line_tx_data[%0d] not 0 without valid", c));
        if (rst_core_n && line_tx_valid[c] === 1'b1) begin
          if (known_disabled[c] && line_tx_data[c] !== 1'b1)
            monitor_fail($sformatf("disabled channel %0d answered %b", c, line_tx_data[c]));
          if (tx_count[c] < HISTORY) tx_history[c][tx_count[c]] = line_tx_data[c];
          tx_count[c]++;
        end
        if ((known_disabled[c] || (!rst_core_n && core_reset_edges >= 2)) && fill_level[10*c +: 10] !== 10'd0)
          monitor_fail($sformatf("fill_level of channel %0d is %0d while not active", c, fill_level[10*c +: 10]));
      end
      if (scan_out !== 8'h00) monitor_fail("scan_out not low in functional mode");
      if (!rst_core_n && core_reset_edges >= 2) begin
        if (pkt_rx_ready !== 1'b0) monitor_fail("pkt_rx_ready high during core reset");
        if (pkt_tx_valid !== 1'b0) monitor_fail("pkt_tx_valid high during core reset");
      end
      if (rst_core_n && core_release_edges >= 5 && pkt_rx_ready !== 1'b1)
        monitor_fail("pkt_rx_ready low outside reset");
    end
    req_delay[3] = req_delay[2];
    req_delay[2] = req_delay[1];
    req_delay[1] = line_tx_req;
    exempt_delay[3] = exempt_delay[2];
    exempt_delay[2] = exempt_delay[1];
    exempt_delay[1] = (core_release_edges < 3) ? 8'hFF : 8'h00;
  end

  // DS3 AIS
  function automatic bit ais_bit(int subframe, int index, bit parity);
    int block;
    int column;
    block = index / 85;
    column = index % 85;
    if (column != 0) return (column % 2) == 1;
    case (block)
      0: return subframe < 2 ? 1'b1 : (subframe < 4 ? parity : (subframe == 5));
      1, 7: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // EGRESS MONITOR AND SCOREBOARD
  typedef struct packed {
    bit sop;
    bit eop;
    bit [2:0] nbytes;
    bit [2:0] chan;
    bit [31:0] data;
  } stream_word_t;

  stream_word_t egress_words [0:63];
  int egress_open = 0;
  int egress_mode [CHANNELS];
  int egress_packets [CHANNELS];
  int egress_last_seq [CHANNELS];
  int egress_last_offset [CHANNELS];
  bit egress_last_lflag [CHANNELS];
  int egress_next_start [CHANNELS];
  bit egress_holding [CHANNELS];
  int egress_held_start [CHANNELS];
  bit [0:767] egress_held_payload [CHANNELS];
  int egress_drops [CHANNELS];
  int egress_locks [CHANNELS];
  int egress_marks [CHANNELS][0:MAX_LOCKS-1];
  bit [84:0] candidates_locked [CHANNELS];
  bit egress_geometry [CHANNELS];
  int egress_vector [CHANNELS];
  int egress_vector_index [CHANNELS];
  int egress_vector_mark [CHANNELS];
  bit loop_on [CHANNELS];
  int loop_inframe [CHANNELS];
  int loop_lflag [CHANNELS];
  int loop_depth [CHANNELS];
  int loop_depth_tx [CHANNELS];
  int packet_seq [CHANNELS][MAX_PACKETS];
  bit packet_lflag [CHANNELS][MAX_PACKETS];
  bit packet_rflag [CHANNELS][MAX_PACKETS];
  int packet_start [CHANNELS][MAX_PACKETS];
  int egress_total_words = 0;
  int ready_mode = 1;                            // 0 low, 1 high, 2 pseudo-random
  bit [15:0] ready_random = 16'hACE1;
  bit egress_prev_valid = 0;
  bit egress_prev_ready = 0;
  bit load_measure = 0;
  longint load_words = 0;
  longint load_cycles = 0;
  longint last_egress_cycle = 0;

  function automatic void egress_epoch(int c, int mode);
    egress_mode[c] = mode;
    egress_packets[c] = 0;
    egress_last_seq[c] = 0;
    egress_last_offset[c] = 0;
    egress_last_lflag[c] = 1;
    egress_next_start[c] = 0;
    egress_holding[c] = 0;
    egress_drops[c] = 0;
    egress_locks[c] = 0;
    egress_vector_index[c] = 0;
    loop_inframe[c] = 0;
    loop_lflag[c] = 0;
    loop_depth_tx[c] = -1;
    for (int k = 0; k < MAX_LOCKS; k++) egress_marks[c][k] = -1;
  endfunction

  function automatic int last_mark(int c);
    return egress_locks[c] == 0 ? -1 : egress_marks[c][egress_locks[c] > MAX_LOCKS ? MAX_LOCKS - 1 : egress_locks[c] - 1];
  endfunction

  function automatic bit in_frame_geometry_ok(int c, int start, int offset);
    int position;
    if (egress_mode[c] == 0) begin
      position = frame_position(c, start, DS3_FRAME);
      return (position % DS3_BITS == 0) && (position / DS3_BITS == offset);
    end
    position = frame_position(c, start, E3_FRAME);
    return (position % 768 == 0) && (position / 384 == offset);
  endfunction

  function automatic int egress_find_mark(int c, int from, int bits, bit [0:767] payload);
    int found;
    int count;
    bit same;
    found = -1;
    count = 0;
    for (int m = from + 1; m <= from + bits; m++) begin
      if (egress_geometry[c]) begin
        if (egress_mode[c] == 0 && frame_position(c, m, DS3_FRAME) == 6 * DS3_BITS) begin
          found = m;
          count++;
        end
        if (egress_mode[c] == 1 && frame_position(c, m, E3_FRAME) == 768) begin
          found = m;
          count++;
        end
      end else begin
        same = 1;
        for (int i = 0; i < bits && same; i++) if (sent[c][m + i] != payload[i]) same = 0;
        if (same) begin
          found = m;
          count++;
        end
      end
    end
    return count == 1 ? found : -1;
  endfunction

  function automatic void egress_packet(int words);
    int c;
    int mode;
    int bits;
    int expected_words;
    int seq;
    int delta;
    int offset;
    int start;
    int mark;
    int predicted;
    int search_from;
    int geometric;
    int mismatches;
    bit lflag;
    bit rflag;
    bit [0:767] payload;
    c = egress_words[0].chan;
    mode = egress_mode[c];
    bits = mode ? E3_BITS : DS3_BITS;
    expected_words = mode ? 25 : 23;

    // format
    if (words != expected_words) monitor_fail($sformatf("egress packet of channel %0d has %0d words", c, words));
    for (int w = 0; w < words; w++) begin
      if (egress_words[w].sop != (w == 0)) monitor_fail($sformatf("egress sop wrong on word %0d", w));
      if (egress_words[w].chan != c) monitor_fail("egress channel changes inside a packet");
      if (w < words - 1 && egress_words[w].nbytes != 4) monitor_fail($sformatf("egress nbytes %0d on word %0d", egress_words[w].nbytes, w));
    end
    if (egress_words[words - 1].nbytes != (mode ? 4 : 1))
      monitor_fail($sformatf("egress last word nbytes %0d", egress_words[words - 1].nbytes));
    if (egress_words[0].data[10:0] != 0) monitor_fail("egress control word bits 10:0 not zero");
    if (words != expected_words) return;

    seq = egress_words[0].data[31:16];
    lflag = egress_words[0].data[15];
    rflag = egress_words[0].data[14];
    offset = egress_words[0].data[13:11];
    payload = '1;
    for (int w = 1; w < words; w++)
      for (int k = 0; k < 4; k++)
        if (4 * (w - 1) + k < bits / 8) payload[(4 * (w - 1) + k) * 8 +: 8] = egress_words[w].data[31 - 8 * k -: 8];
    if (lflag && rflag) monitor_fail($sformatf("channel %0d packet %0d has R with L", c, seq));

    // sequence and offset
    if (egress_packets[c] == 0) begin
      delta = 1;
      if (seq != 0) monitor_fail($sformatf("channel %0d first packet has sequence %0d", c, seq));
      if (lflag && offset != 0) monitor_fail($sformatf("channel %0d first packet OFFSET %0d", c, offset));
      start = 0;
    end else begin
      delta = (seq - egress_last_seq[c]) & 16'hFFFF;
      if (delta == 0 || delta > 40) monitor_fail($sformatf("channel %0d sequence %0d after %0d", c, seq, egress_last_seq[c]));
      egress_drops[c] += delta - 1;
      start = egress_next_start[c] + (delta - 1) * bits;
      if (lflag && offset != (mode ? (egress_last_offset[c] + 2 * delta) % 4 : (egress_last_offset[c] + delta) % 7))
        monitor_fail($sformatf("channel %0d L packet %0d OFFSET %0d after %0d", c, seq, offset, egress_last_offset[c]));
    end

    // held L packet and lock transition
    if (!lflag && egress_last_lflag[c]) begin
      if (!egress_holding[c] || delta != 1) begin
        monitor_fail($sformatf("channel %0d in-frame packet %0d without a preceding L packet", c, seq));
        mark = start;
      end else begin
        predicted = -1;
        search_from = -1;
        predicted_candidate = -1;
        if (egress_locks[c] == 0) search_from = 0;
        else if (gen_source[c] == SOURCE_DS3 && gen_loss_last[c] > last_mark(c)) search_from = gen_loss_last[c] + 1;
        else if (gen_source[c] == SOURCE_E3 && gen_fas_error_last[c] > egress_marks[c][0]) search_from = gen_fas_error_last[c] + 1;
        geometric = egress_find_mark(c, egress_held_start[c], bits, payload);
        if (egress_vector[c] != 0 && egress_locks[c] == 0) predicted = egress_vector_mark[c];
        else if (search_from >= 0 && gen_source[c] == SOURCE_DS3)
          predicted = predict_ds3_lock(c, search_from);
        else if (search_from >= 0 && gen_source[c] == SOURCE_E3) predicted = predict_e3_mark(c, search_from);
        if (predicted >= 0 && egress_geometry[c] && geometric != predicted)
          monitor_fail($sformatf("channel %0d predicted mark %0d but frame geometry gives %0d", c, predicted, geometric));
        mark = predicted >= 0 ? predicted : geometric;
        if (mark <= egress_held_start[c] || mark > egress_held_start[c] + bits) begin
          monitor_fail($sformatf("channel %0d lock mark %0d outside the packet at %0d", c, mark, egress_held_start[c]));
          mark = start;
        end
        mismatches = 0;
        for (int i = 0; i < bits; i++)
          if (egress_held_payload[c][i] != (egress_held_start[c] + i < mark ? sent[c][egress_held_start[c] + i] : 1'b1))
            mismatches++;
        if (mismatches != 0)
          monitor_fail($sformatf("channel %0d padded packet before mark %0d has %0d wrong bits", c, mark, mismatches));
        if (offset != (mode ? 2 : 6)) monitor_fail($sformatf("channel %0d first in-frame OFFSET %0d", c, offset));
        if (egress_locks[c] < MAX_LOCKS) egress_marks[c][egress_locks[c]] = mark;
        if (predicted_candidate >= 0) candidates_locked[c][predicted_candidate] = 1;
        egress_locks[c]++;
      end
      egress_holding[c] = 0;
      start = mark;
    end else if (egress_holding[c]) begin
      mismatches = 0;
      for (int i = 0; i < bits; i++) if (egress_held_payload[c][i] != sent[c][egress_held_start[c] + i]) mismatches++;
      if (mismatches != 0)
        monitor_fail($sformatf("channel %0d L packet at bit %0d has %0d wrong bits", c, egress_held_start[c], mismatches));
      egress_holding[c] = 0;
    end

    // payload
    if (lflag) begin
      egress_holding[c] = 1;
      egress_held_start[c] = start;
      egress_held_payload[c] = payload;
    end else begin
      mismatches = 0;
      for (int i = 0; i < bits; i++) if (payload[i] != sent[c][start + i]) mismatches++;
      if (mismatches != 0)
        monitor_fail($sformatf("channel %0d packet %0d at bit %0d has %0d wrong bits", c, seq, start, mismatches));
      if (egress_geometry[c] && !in_frame_geometry_ok(c, start, offset))
        monitor_fail($sformatf("channel %0d packet %0d at bit %0d has OFFSET %0d off the frame", c, seq, start, offset));
    end

    if (egress_packets[c] < MAX_PACKETS) begin
      packet_seq[c][egress_packets[c]] = seq;
      packet_lflag[c][egress_packets[c]] = lflag;
      packet_rflag[c][egress_packets[c]] = rflag;
      packet_start[c][egress_packets[c]] = start;
    end
    egress_packets[c]++;
    egress_last_seq[c] = seq;
    egress_last_offset[c] = offset;
    egress_last_lflag[c] = lflag;
    egress_next_start[c] = start + bits;

    if (loop_on[c]) for (int w = 0; w < words; w++) ingress_push_word(egress_words[w]);
  endfunction

  always @(posedge clk_core) begin
    stream_word_t word;
    logic [39:0] expected;
    logic [31:0] mask;
    int c;
    bit compare;
    if (!rst_core_n) begin
      egress_open = 0;
      egress_prev_valid = 0;
      egress_prev_ready = 0;
    end else if (armed) begin
      if (egress_prev_valid && !egress_prev_ready && pkt_tx_valid !== 1'b1)
        monitor_fail("pkt_tx_valid fell without a transfer");
      if (egress_open > 0 && pkt_tx_valid !== 1'b1) monitor_fail("pkt_tx_valid low inside a packet");
      if (load_measure) begin
        load_cycles++;
        if (pkt_tx_valid === 1'b1 && pkt_tx_ready) load_words++;
      end
      if (pkt_tx_valid === 1'b1 && pkt_tx_ready) begin
        word.sop = pkt_tx_sop;
        word.eop = pkt_tx_eop;
        word.nbytes = pkt_tx_nbytes;
        word.chan = pkt_tx_chan;
        word.data = pkt_tx_data;
        egress_total_words++;
        last_egress_cycle = cycle;
        c = word.chan;
        compare = 1;
        if (egress_vector[c] == 1 && egress_vector_index[c] < ds3_packet_words) expected = ds3_packet_vector[egress_vector_index[c]];
        else if (egress_vector[c] == 2 && egress_vector_index[c] < e3_packet_words) expected = e3_packet_vector[egress_vector_index[c]];
        else compare = 0;
        if (compare) begin
          mask = (word.nbytes >= 4) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF >> (8 * word.nbytes));
          if ({word.sop, word.eop, word.nbytes, word.chan} != expected[39:32] || (word.data & mask) != (expected[31:0] & mask))
            monitor_fail($sformatf("channel %0d egress word %0d is %h, vector %h", c, egress_vector_index[c],
                                   {word.sop, word.eop, word.nbytes, word.chan, word.data}, expected));
          egress_vector_index[c]++;
        end
        if (word.sop && egress_open > 0) begin
          monitor_fail("egress sop inside an open packet");
          egress_open = 0;
        end
        if (!word.sop && egress_open == 0) monitor_fail("egress word outside a packet");
        else begin
          egress_words[egress_open] = word;
          egress_open++;
          if (word.eop) begin
            egress_packet(egress_open);
            egress_open = 0;
          end else if (egress_open >= 40) begin
            monitor_fail("egress packet without eop");
            egress_open = 0;
          end
        end
      end
      egress_prev_valid = (pkt_tx_valid === 1'b1);
      egress_prev_ready = pkt_tx_ready;
    end
    ready_random = {ready_random[14:0], ready_random[15] ^ ready_random[13] ^ ready_random[12] ^ ready_random[10]};
    pkt_tx_ready <= (ready_mode == 1) || (ready_mode == 2 && ready_random[1:0] != 0);
  end

  // INGRESS DRIVER
  typedef struct packed {
    bit idle;
    bit sop;
    bit eop;
    bit [2:0] nbytes;
    bit [2:0] chan;
    bit [31:0] data;
  } ingress_entry_t;

  ingress_entry_t ingress_queue [$];
  ingress_entry_t ingress_current;
  int ingress_gap_channel = 0;
  int ingress_idle = 0;
  bit ingress_in_gap = 0;
  longint ingress_accepted = 0;
  longint ingress_first_cycle = -1;
  longint ingress_last_cycle = -1;
  int ingress_last_seq [CHANNELS];

  function automatic void ingress_push_word(stream_word_t word);
    ingress_entry_t entry;
    entry.idle = 0;
    entry.sop = word.sop;
    entry.eop = word.eop;
    entry.nbytes = word.nbytes;
    entry.chan = word.chan;
    entry.data = word.data;
    ingress_queue.push_back(entry);
  endfunction

  function automatic void ingress_push_idle(int cycles);
    ingress_entry_t entry;
    entry = '0;
    entry.idle = 1;
    entry.data = cycles;
    ingress_queue.push_back(entry);
  endfunction

  function automatic void ingress_accept(ingress_entry_t entry);
    int c;
    c = entry.chan;
    ingress_accepted++;
    if (ingress_first_cycle < 0) ingress_first_cycle = cycle;
    ingress_last_cycle = cycle;
    if (entry.sop) begin
      ingress_last_seq[c] = entry.data[31:16];
      if (loop_on[c] && !entry.data[15]) begin
        loop_inframe[c]++;
        if (loop_inframe[c] == loop_depth[c]) loop_depth_tx[c] = tx_count[c];
      end
      if (loop_on[c] && entry.data[15]) loop_lflag[c]++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (pkt_rx_valid && pkt_rx_ready === 1'b1) ingress_accept(ingress_current);
    if (!pkt_rx_valid || pkt_rx_ready === 1'b1) begin
      ingress_in_gap = 0;
      if (ingress_idle > 0) begin
        ingress_idle--;
        ingress_in_gap = 1;
        pkt_rx_valid <= 0;
      end else if (ingress_queue.size() > 0) begin
        if (!ingress_current.idle) ingress_gap_channel = ingress_current.chan;
        ingress_current = ingress_queue.pop_front();
        if (ingress_current.idle) begin
          ingress_idle = int'(ingress_current.data) - 1;
          ingress_in_gap = 1;
          pkt_rx_valid <= 0;
        end else begin
          pkt_rx_valid <= 1;
          pkt_rx_sop <= ingress_current.sop;
          pkt_rx_eop <= ingress_current.eop;
          pkt_rx_nbytes <= ingress_current.nbytes;
          pkt_rx_chan <= ingress_current.chan;
          pkt_rx_data <= ingress_current.data;
        end
      end else pkt_rx_valid <= 0;
    end
  end

  // FAR-END PACKET SOURCE
  bit [0:767] slot_payload [CHANNELS][MAX_SLOTS];
  bit slot_data [CHANNELS][MAX_SLOTS];
  int slot_offset [CHANNELS][MAX_SLOTS];
  int slot_count [CHANNELS];
  bit [31:0] payload_random = 32'h1234_5678;

  function automatic bit [0:767] random_payload();
    bit [0:767] payload;
    for (int i = 0; i < 768; i++) begin
      payload_random ^= payload_random << 13;
      payload_random ^= payload_random >> 17;
      payload_random ^= payload_random << 5;
      payload[i] = payload_random[9];
    end
    return payload;
  endfunction

  // Fault codes: 0 none, 1 overlong, 2 short, 3 bad nbytes, 4 channel change, 5 cut by the next sop after 10 words,
  // 6 eop on word 12
  function automatic void far_packet(int c, int mode, int seq, bit lflag, int offset, bit [0:767] payload,
                                     int fault, int gap_after, int gap_cycles);
    ingress_entry_t entry;
    int words;
    int bytes;
    words = mode ? 25 : 23;
    bytes = mode ? 96 : 85;
    if (fault == 1) words = words + 2;
    if (fault == 2) words = words - 3;
    if (fault == 5) words = 10;
    if (fault == 6) words = 12;
    for (int w = 0; w < words; w++) begin
      entry = '0;
      entry.chan = c;
      entry.sop = (w == 0);
      entry.eop = (w == words - 1) && fault != 5;
      entry.nbytes = 4;
      if (w == 0) entry.data = {16'(seq), lflag, 1'b0, 3'(offset), 11'd0};
      else
        for (int k = 0; k < 4; k++)
          entry.data[31 - 8 * k -: 8] = (4 * (w - 1) + k < bytes) ? payload[(4 * (w - 1) + k) * 8 +: 8] : 8'hA5;
      if (w == words - 1 && fault != 1 && fault != 2 && fault != 6) entry.nbytes = mode ? 4 : 1;
      if (fault == 3 && w == 7) entry.nbytes = 3;
      if (fault == 4 && w >= 12) entry.chan = (c + 5) % 8;
      ingress_queue.push_back(entry);
      if (gap_cycles > 0 && w == gap_after) ingress_push_idle(gap_cycles);
    end
  endfunction

  function automatic void stray_word(int c);
    ingress_entry_t entry;
    entry = '0;
    entry.chan = c;
    entry.nbytes = 4;
    entry.data = 32'hDEAD_BEEF;
    ingress_queue.push_back(entry);
  endfunction

  function automatic void expect_slot(int c, bit data, bit [0:767] payload, int offset);
    if (slot_count[c] < MAX_SLOTS) begin
      slot_data[c][slot_count[c]] = data;
      slot_payload[c][slot_count[c]] = payload;
      slot_offset[c][slot_count[c]] = offset;
    end
    slot_count[c]++;
  endfunction

  // PLAYOUT CHECKS
  function automatic int find_payload(int c, int from, bit [0:767] payload, int bits);
    bit same;
    for (int t = from; t + bits <= tx_count[c] && t + bits <= HISTORY; t++) begin
      same = 1;
      for (int i = 0; i < bits && same; i++) if (tx_history[c][t + i] != payload[i]) same = 0;
      if (same) return t;
    end
    return -1;
  endfunction

  function automatic int find_sent(int c, int from, int mark, int bits);
    bit same;
    for (int t = from; t + bits <= tx_count[c] && t + bits <= HISTORY; t++) begin
      same = 1;
      for (int i = 0; i < bits && same; i++) if (tx_history[c][t + i] != sent[c][mark + i]) same = 0;
      if (same) return t;
    end
    return -1;
  endfunction

  // Bits sent before playout: ones, then framed AIS from subframe 0 (DS3) or more ones (E3).
  function automatic int check_prefix(int c, int from, int stop_at, int mode, string name);
    int first_zero;
    int start;
    int wrong;
    if (mode == 1) begin
      wrong = 0;
      for (int t = from; t < stop_at; t++) if (tx_history[c][t] != 1) wrong++;
      if (wrong != 0) monitor_fail($sformatf("%s: %0d zero bits in the E3 all-ones before playout", name, wrong));
      return from;
    end
    first_zero = -1;
    for (int t = from; t < stop_at && first_zero < 0; t++) if (tx_history[c][t] == 0) first_zero = t;
    if (first_zero < 0) begin
      if (stop_at - from > 200) monitor_fail($sformatf("%s: no AIS in %0d bits before playout", name, stop_at - from));
      return from;
    end
    start = first_zero - 2;
    if (start < from) begin
      monitor_fail($sformatf("%s: AIS does not open with subframe 0", name));
      return from;
    end
    wrong = 0;
    for (int t = start; t < stop_at; t++)
      if (tx_history[c][t] != ais_bit(((t - start) / DS3_BITS) % 7, (t - start) % DS3_BITS, 1'b0)) wrong++;
    if (wrong != 0) monitor_fail($sformatf("%s: %0d wrong AIS bits before playout (from %0d to %0d)", name, wrong, start, stop_at));
    return start;
  endfunction

  // Loopback: after the AIS or ones, line_tx repeats the received stream from the lock mark on.
  function automatic int check_loopback(int c, int mark, string name);
    int bits;
    int t;
    int n;
    int wrong;
    int first_wrong;
    bits = egress_mode[c] ? E3_BITS : DS3_BITS;
    if (mark < 0) begin
      monitor_fail($sformatf("%s: channel %0d never locked", name, c));
      return 0;
    end
    t = find_sent(c, tx_epoch_start[c], mark, bits);
    if (t < 0) begin
      monitor_fail($sformatf("%s: channel %0d never played the stream from bit %0d", name, c, mark));
      return 0;
    end
    void'(check_prefix(c, tx_epoch_start[c], t, egress_mode[c], name));
    if (loop_depth_tx[c] >= 0 && t < loop_depth_tx[c])
      monitor_fail($sformatf("%s: channel %0d played at %0d before START_DEPTH was reached at %0d", name, c, t, loop_depth_tx[c]));
    n = tx_count[c] - t;
    if (egress_next_start[c] - mark < n) n = egress_next_start[c] - mark;
    if (t + n > HISTORY) n = HISTORY - t;
    wrong = 0;
    first_wrong = -1;
    for (int i = 0; i < n; i++)
      if (tx_history[c][t + i] != sent[c][mark + i]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
    if (wrong != 0) monitor_fail($sformatf("%s: channel %0d %0d of %0d played bits differ, first at %0d", name, c, wrong, n, first_wrong));
    return n;
  endfunction

  // Crafted traffic: slots play in order as data or AIS, with P-bits from what was sent.
  int segment_checked;
  int segment_missing;

  function automatic int check_segment(int c, int from, int first, int count, int mode, bit prefix, string name);
    int bits;
    int t;
    int base;
    int subframe;
    int last_subframe;
    int zeros;
    bit have_previous;
    bit previous;
    bit accumulated;
    bit expected;
    bit got;
    int wrong;
    int first_wrong;
    bits = mode ? E3_BITS : DS3_BITS;
    segment_checked = 0;
    segment_missing = 0;
    if (!slot_data[c][first]) begin
      monitor_fail($sformatf("%s: segment must open with a data slot", name));
      return -1;
    end
    t = find_payload(c, from, slot_payload[c][first], bits);
    if (t < 0) begin
      monitor_fail($sformatf("%s: first slot payload never played on channel %0d", name, c));
      return -1;
    end
    if (prefix) void'(check_prefix(c, from, t, mode, name));
    last_subframe = slot_offset[c][first] - 1;
    zeros = 0;
    have_previous = 0;
    previous = 0;
    accumulated = 0;
    wrong = 0;
    first_wrong = -1;
    for (int k = 0; k < count; k++) begin
      base = t + k * bits;
      if (base + bits > tx_count[c] || base + bits > HISTORY) break;
      subframe = slot_data[c][first + k] ? slot_offset[c][first + k] : (last_subframe + 1) % 7;
      if (mode == 0 && subframe == 0) begin
        if (zeros >= 1) begin
          have_previous = 1;
          previous = accumulated;
        end
        accumulated = 0;
        zeros++;
      end
      for (int i = 0; i < bits; i++) begin
        got = tx_history[c][base + i];
        if (slot_data[c][first + k]) expected = slot_payload[c][first + k][i];
        else if (mode == 1) expected = 1;
        else if ((subframe == 2 || subframe == 3) && i == 0) expected = have_previous ? previous : got;
        else expected = ais_bit(subframe, i, 1'b0);
        if (got != expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = k * 10000 + i;
        end
        if (mode == 0 && i % 85 != 0) accumulated ^= got;
      end
      if (!slot_data[c][first + k]) segment_missing++;
      last_subframe = subframe;
      segment_checked++;
    end
    if (wrong != 0)
      monitor_fail($sformatf("%s: channel %0d %0d wrong bits over %0d slots, first in slot %0d bit %0d", name, c, wrong,
                             segment_checked, first_wrong / 10000, first_wrong % 10000));
    return t;
  endfunction

  // DS3 AIS subframe decode
  // Subframes whose first bits are equal send the same AIS unit (0, 1 and 5, or 4 and 6 and, with
  // P-bits 0, 2 and 3), so one unit decodes to a set and only the order of units names each one.
  function automatic bit [6:0] ais_subframes(int c, int t, int parity);
    bit [6:0] found;
    bit same;
    found = '0;
    if (t < 0 || t + DS3_BITS > tx_count[c] || t + DS3_BITS > HISTORY) return found;
    for (int s = 0; s < 7; s++) begin
      same = 1;
      for (int i = 0; i < DS3_BITS && same; i++)
        if (!(i == 0 && (s == 2 || s == 3) && parity < 0) && tx_history[c][t + i] != ais_bit(s, i, parity[0]))
          same = 0;
      found[s] = same;
    end
    return found;
  endfunction

  function automatic string subframe_text(bit [6:0] found);
    string text;
    if (found == 0) return "-";
    text = "";
    for (int s = 0; s < 7; s++) if (found[s]) text = {text, $sformatf("%0d", s)};
    return $countones(found) == 1 ? text : {"(", text, ")"};
  endfunction

  // Information bits sent from the unit at from up to the unit at to
  function automatic bit info_parity(int c, int from, int to);
    bit sum;
    sum = 0;
    for (int t = from; t < to; t++) if ((t - from) % 85 != 0) sum ^= tx_history[c][t];
    return sum;
  endfunction

  // First bit of the AIS that follows the ones after an enable, -1 until it shows
  function automatic int ais_opening(int c, int from);
    for (int t = from; t < tx_count[c]; t++) if (tx_history[c][t] == 0) return t - 2;
    return -1;
  endfunction

  // Units from bit t must decode as subframes first, first + 1 and on, modulo 7. previous is the
  // P-bit value until the walk reaches a subframe 0 (-1 takes either), and last_zero the first bit
  // of the subframe 0 before t (-1 when none was sent since the enable).
  task automatic check_ais_order(int c, int t, int first, int count, int previous, int last_zero, string name);
    int subframe;
    int wrong;
    bit [6:0] found;
    string seen;
    string expected;
    wrong = 0;
    seen = "";
    expected = "";
    for (int k = 0; k < count; k++) begin
      subframe = (first + k) % 7;
      if (subframe == 0) begin
        previous = last_zero < 0 ? 0 : info_parity(c, last_zero, t + k * DS3_BITS);
        last_zero = t + k * DS3_BITS;
      end
      found = ais_subframes(c, t + k * DS3_BITS, previous);
      seen = {seen, " ", subframe_text(found)};
      expected = {expected, $sformatf(" %0d", subframe)};
      if (!found[subframe]) wrong++;
    end
    $display("NOTE %s: channel %0d AIS units decode as%s", name, c, seen);
    check(wrong == 0, $sformatf("%s: channel %0d AIS units from bit %0d decode as%s, expected%s", name, c, t, seen, expected));
  endtask

  // APB MASTER
  // One process runs the APB protocol for every caller, so the access sequence is compiled once.
  // Inputs change 1 ns after the rising edge and outputs are sampled at the falling edge, so the
  // bench never races the bridge at its clock edge.
  bit apb_request = 0;
  bit apb_request_write;
  bit apb_request_now;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_result_data;
  bit apb_result_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit start_now = 0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_now = start_now;
    apb_request = 1;
    wait (apb_request == 0);
    rdata = apb_result_data;
    error = apb_result_error;
  endtask

  initial begin
    int waits;
    forever begin
      wait (apb_request == 1);
      if (!apb_request_now) begin
        @(posedge clk_apb);
        #1;
      end
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_wdata;
      @(posedge clk_apb);
      #1;
      apb_penable = 1;
      waits = 0;
      do begin
        @(negedge clk_apb);
        waits++;
      end while (apb_pready !== 1'b1 && waits < 400);
      if (apb_pready !== 1'b1) fail($sformatf("APB access to %h never completed", apb_request_address));
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      @(posedge clk_apb);
      #1;
      apb_psel = 0;
      apb_penable = 0;
      apb_request = 0;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, wdata, rdata, error);
    if (error) fail($sformatf("APB write to %h answered with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(0, address, 0, rdata, error);
    if (error) fail($sformatf("APB read of %h answered with pslverr", address));
  endtask

  function automatic logic [11:0] channel_reg(int c, logic [11:0] offset);
    return 12'h100 * (c + 1) + offset;
  endfunction

  task automatic read_counter(int c, logic [11:0] offset, output int value);
    logic [31:0] rdata;
    apb_read(channel_reg(c, offset), rdata);
    value = rdata;
  endtask

  task automatic expect_counter(int c, logic [11:0] offset, int expected, string name);
    int value;
    read_counter(c, offset, value);
    check(value == expected, $sformatf("channel %0d %s is %0d, expected %0d", c, name, value, expected));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  always @(posedge clk_apb) begin
    if (armed && !rst_apb_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0))
      monitor_fail("APB outputs not 0 during APB reset");
  end

  // CHANNEL CONTROL
  int channel_mode [CHANNELS];
  bit hold_feed = 0;
  logic [31:0] channel_ctrl [CHANNELS];

  task automatic wait_status(int c, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      apb_read(channel_reg(c, STATUS), status);
      tries++;
    end while ((status & mask) != value && tries < 60);
    check((status & mask) == value, $sformatf("channel %0d STATUS %h never showed %s", c, status, what));
  endtask

  task automatic enable_channel(int c, int mode, int depth, int resync, int source, bit loop, int rate);
    logic [31:0] ctrl;
    ctrl = 32'(1) | (32'(mode) << 1) | (32'(depth & 127) << 8) | (32'(resync & 15) << 16);
    channel_mode[c] = mode;
    channel_ctrl[c] = ctrl;
    known_disabled[c] = 0;
    tx_epoch_start[c] = tx_count[c];
    apb_write(channel_reg(c, CTRL), ctrl);
    wait_status(c, 32'h43, 32'h01 | (32'(mode) << 6), "ACTIVE");
    generator_reset(c, source);
    egress_epoch(c, mode);
    egress_geometry[c] = (source == SOURCE_DS3 || source == SOURCE_E3);
    egress_vector[c] = source == SOURCE_DS3_VECTOR ? 1 : (source == SOURCE_E3_VECTOR ? 2 : 0);
    if (source == SOURCE_DS3_VECTOR) begin
      egress_vector_mark[c] = ds3_lock_vector[0];
      rx_limit[c] = 40000;
    end
    if (source == SOURCE_E3_VECTOR) begin
      egress_vector_mark[c] = e3_lock_vector[1];
      rx_limit[c] = 20000;
    end
    loop_on[c] = loop;
    loop_depth[c] = depth == 0 ? 1 : (depth > (mode ? 84 : 92) ? (mode ? 84 : 92) : depth);
    slot_count[c] = 0;
    rx_step[c] = rate;
    rx_on[c] = (source != SOURCE_NONE) && !hold_feed;
  endtask

  task automatic disable_channel(int c);
    logic [31:0] status;
    rx_on[c] = 0;
    channel_ctrl[c] = channel_ctrl[c] & ~32'h1;
    apb_write(channel_reg(c, CTRL), channel_ctrl[c]);
    known_disabled[c] = 1;
    apb_read(channel_reg(c, STATUS), status);
    check(status[0] == 0, $sformatf("channel %0d STATUS.ACTIVE %b right after disable", c, status[0]));
    wait_status(c, 32'h3, 32'h0, "idle after disable");
    loop_on[c] = 0;
  endtask

  function automatic void line_requests(int c, bit on, int step);
    req_on[c] = on;
    req_step[c] = step;
    req_accumulator[c] = (c * 54321 + 777) % 100000;
  endfunction

  task automatic wait_packets(int c, int count, int limit);
    int waited;
    waited = 0;
    while (egress_packets[c] < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(egress_packets[c] >= count, $sformatf("channel %0d sent %0d packets, waited for %0d", c, egress_packets[c], count));
  endtask

  task automatic wait_tx(int c, int count, int limit);
    int waited;
    waited = 0;
    while (tx_count[c] < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(tx_count[c] >= count, $sformatf("channel %0d answered %0d bits, waited for %0d", c, tx_count[c], count));
  endtask

  task automatic wait_ingress_idle(int limit);
    int waited;
    waited = 0;
    while ((ingress_queue.size() > 0 || ingress_idle > 0 || pkt_rx_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(ingress_queue.size() == 0, "ingress queue did not drain");
  endtask

  task automatic wait_locked(int c, int locks, int limit);
    int waited;
    waited = 0;
    while (egress_locks[c] < locks && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(egress_locks[c] >= locks, $sformatf("channel %0d reached %0d locks, waited for %0d", c, egress_locks[c], locks));
  endtask

  task automatic reset_all();
    rst_core_n = 0;
    rst_apb_n = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      rx_on[c] = 0;
      req_on[c] = 0;
      req_step[c] = 0;
      loop_on[c] = 0;
      known_disabled[c] = 1;
      tx_count[c] = 0;
      tx_epoch_start[c] = 0;
      gen_seed[c] = 0;
      phase_request[c] = -1;
      pattern_request[c] = 0;
      candidates_locked[c] = 0;
      gen_source[c] = SOURCE_NONE;
      rx_index[c] = 0;
      rx_limit[c] = 0;
      rx_step[c] = 0;
      slot_count[c] = 0;
      egress_vector[c] = 0;
      egress_geometry[c] = 0;
      channel_ctrl[c] = CTRL_RESET;
      channel_mode[c] = 0;
      egress_epoch(c, 0);
    end
    for (int k = 1; k <= 3; k++) begin
      req_delay[k] = 0;
      exempt_delay[k] = 8'hFF;
    end
    repeat (3) @(posedge clk_core);
    armed = 1;
    repeat (8) @(posedge clk_core);
    #(period_ns * 0.37);
    rst_apb_n = 1;
    #(period_ns * 1.21);
    rst_core_n = 1;
    repeat (16) @(posedge clk_apb);
  endtask

  task automatic counters_snapshot(int c, output int values [10]);
    for (int k = 0; k < 10; k++) read_counter(c, TX_PACKETS + 12'(4 * k), values[k]);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int value;
    int checked;
    int period_cycles;
    int fill;
    int fill_low;
    int fill_high;
    logic [31:0] data;
    real load;

    group_start();
    for (int c = 0; c < CHANNELS; c++) line_requests(c, 1, LINE_RATE_DS3);
    for (int c = 0; c < CHANNELS; c++) enable_channel(c, 0, 4, 8, SOURCE_DS3, 1, LINE_RATE_DS3);
    for (int c = 0; c < CHANNELS; c++) wait_locked(c, 1, 120000);
    group_end("workload lock on eight DS3 channels");

    // stream load over whole packet periods
    group_start();
    wait_cycles(8000);
    period_cycles = int'((longint'(50 * DS3_BITS) * 100000) / LINE_RATE_DS3);
    load_words = 0;
    load_cycles = 0;
    load_measure = 1;
    wait_cycles(period_cycles);
    load_measure = 0;
    load = 100.0 * real'(load_words) / real'(load_cycles);
    $display("FIGURE stream_load_pct %0.2f", load);
    check(load > 10.0 && load < 15.0, $sformatf("stream load %0.2f%% outside 10 to 15", load));
    group_end("workload stream load");

    // steady playout and fill level
    group_start();
    fill_low = 1023;
    fill_high = 0;
    for (int k = 0; k < 40; k++) begin
      wait_cycles(97);
      for (int c = 0; c < CHANNELS; c++) begin
        fill = fill_level[10*c +: 10];
        if (fill < fill_low) fill_low = fill;
        if (fill > fill_high) fill_high = fill;
      end
    end
    check(fill_low >= 22 && fill_high <= 66, $sformatf("fill level ranged %0d to %0d words with START_DEPTH 4", fill_low, fill_high));
    apb_read(channel_reg(3, STATUS), data);
    fill = fill_level[39:30];
    check(data[25:16] + 12 >= fill && data[25:16] <= fill + 12, $sformatf("STATUS.FILL_LEVEL %0d against port %0d", data[25:16], fill));
    for (int c = 0; c < CHANNELS; c++) apb_write(channel_reg(c, EVENTS), 32'hF);
    group_end("workload fill level");

    // at least 100 slots per channel
    group_start();
    for (int c = 0; c < CHANNELS; c++) begin
      int target;
      target = egress_marks[c][0] + 106 * DS3_BITS;
      while (rx_index[c] < target) @(posedge clk_core);
    end
    wait_cycles(200);
    apb_read(REG_SUMMARY, data);
    check(data == 32'h00FF_FFFF, $sformatf("SUMMARY %h with eight channels playing", data));
    for (int c = 0; c < CHANNELS; c++) begin
      checked = check_loopback(c, egress_marks[c][0], "workload playout");
      check(checked >= 100 * DS3_BITS, $sformatf("channel %0d checked only %0d played bits", c, checked));
      read_counter(c, RX_GOOD, value);
      check(value >= 100 && value <= loop_inframe[c] && value + 1 >= loop_inframe[c],
            $sformatf("channel %0d RX_GOOD %0d with %0d in-frame packets looped", c, value, loop_inframe[c]));
      expect_counter(c, RX_LFLAG, loop_lflag[c], "RX_LFLAG");
      expect_counter(c, RX_DUPLICATE, 0, "RX_DUPLICATE");
      expect_counter(c, RX_EARLY, 0, "RX_EARLY");
      expect_counter(c, RX_LATE, 0, "RX_LATE");
      expect_counter(c, RX_MALFORMED, 0, "RX_MALFORMED");
      expect_counter(c, PLAY_MISSING, 0, "PLAY_MISSING");
      expect_counter(c, PBIT_ERRORS, 0, "PBIT_ERRORS");
      expect_counter(c, TX_DROPS, 0, "TX_DROPS");
      read_counter(c, TX_PACKETS, value);
      check(value >= egress_packets[c] && value <= egress_packets[c] + 1,
            $sformatf("channel %0d TX_PACKETS %0d, %0d seen", c, value, egress_packets[c]));
      check(egress_drops[c] == 0, $sformatf("channel %0d lost %0d sequence numbers", c, egress_drops[c]));
      apb_read(channel_reg(c, STATUS), data);
      check(data[6:0] == 7'b0010101, $sformatf("channel %0d STATUS %h", c, data));
      apb_read(channel_reg(c, EVENTS), data);
      check(data[3:0] == 0, $sformatf("channel %0d EVENTS %h in steady state", c, data));
    end
    group_end("workload loopback, 100 slots per channel");
  endtask

  // TEST: BURST
  task automatic test_burst();
    logic [31:0] data;
    int tries;
    int value;
    longint first;
    longint last;
    longint words;
    int queued;
    real peak;

    // all channels open their packets in the same cycle
    group_start();
    ready_mode = 0;
    hold_feed = 1;
    for (int c = 0; c < CHANNELS; c++) enable_channel(c, 0, 4, 8, SOURCE_DS3, 0, 0);
    hold_feed = 0;
    for (int c = 0; c < CHANNELS; c++) rx_on[c] = 1;
    tries = 0;
    do begin
      apb_read(REG_EGRESS, data);
      tries++;
    end while (data[4:0] != 0 && tries < 400);
    check(data[4:0] == 0 && data[12:8] >= 20 - CHANNELS, $sformatf("EGRESS %h when full", data));
    wait_cycles(1400);
    for (int c = 0; c < CHANNELS; c++) rx_on[c] = 0;
    wait_cycles(100);
    apb_read(REG_EGRESS, data);
    queued = data[12:8];
    check(data[4:0] == 0 && queued >= 20 - CHANNELS, $sformatf("EGRESS %h before the drain", data));
    group_end("burst egress buffer full");

    group_start();
    words = egress_total_words;
    ready_mode = 1;
    while (egress_total_words == words) @(posedge clk_core);
    first = last_egress_cycle;
    while (cycle - last_egress_cycle < 50) @(posedge clk_core);
    last = last_egress_cycle;
    words = egress_total_words - words;
    peak = 100.0 * real'(words) / real'(last - first + 1);
    $display("FIGURE pkt_tx_peak_pct %0.1f", peak);
    check(words == queued * 23, $sformatf("drain moved %0d words for %0d queued packets", words, queued));
    check(peak >= 99.99, $sformatf("egress drain %0.2f words per 100 cycles", peak));
    apb_read(REG_EGRESS, data);
    check(data[4:0] == queued && data[12:8] == 0, $sformatf("EGRESS %h after draining %0d packets", data, queued));
    group_end("burst drain at one word per cycle");

    // later packets show the dropped sequence numbers
    group_start();
    for (int c = 0; c < CHANNELS; c++) rx_on[c] = 1;
    wait_cycles(2 * DS3_BITS + 200);
    for (int c = 0; c < CHANNELS; c++) rx_on[c] = 0;
    wait_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      read_counter(c, TX_DROPS, value);
      check(value == egress_drops[c], $sformatf("channel %0d TX_DROPS %0d, %0d sequence gaps", c, value, egress_drops[c]));
      read_counter(c, TX_PACKETS, value);
      check(value == egress_packets[c], $sformatf("channel %0d TX_PACKETS %0d, %0d seen", c, value, egress_packets[c]));
    end
    tries = 0;
    for (int c = 0; c < CHANNELS; c++) tries += egress_drops[c];
    check(tries > 0, "no packet dropped while the egress buffer was full");
    group_end("burst drops counted and sequence numbers used");

    group_start();
    ingress_first_cycle = -1;
    words = ingress_accepted;
    for (int k = 0; k < 3; k++)
      for (int c = 0; c < CHANNELS; c++) far_packet(c, 0, 1000 + k, 0, (1000 + k) % 7, random_payload(), 0, 0, 0);
    wait_ingress_idle(2000);
    wait_cycles(4);
    words = ingress_accepted - words;
    peak = 100.0 * real'(words) / real'(ingress_last_cycle - ingress_first_cycle + 1);
    $display("FIGURE pkt_rx_peak_pct %0.1f", peak);
    check(words == 3 * 8 * 23 && peak >= 99.99, $sformatf("ingress took %0d words at %0.2f per 100 cycles", words, peak));
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_counter(c, RX_GOOD, 3, "RX_GOOD");
      expect_counter(c, RX_MALFORMED, 0, "RX_MALFORMED");
    end
    group_end("burst back-to-back ingress");
  endtask

  // L is set on every packet that a loss of frame touches and clear again from the relock mark.
  task automatic check_lflags_since(int c, int locked, int loss, int relock, string name);
    int bits;
    bits = egress_mode[c] ? E3_BITS : DS3_BITS;
    for (int k = 0; k < egress_packets[c] && k < MAX_PACKETS; k++) begin
      if (packet_start[c][k] + bits <= loss && packet_start[c][k] >= locked && packet_lflag[c][k])
        fail($sformatf("%s: channel %0d packet %0d has L before the loss of frame", name, c, packet_seq[c][k]));
      if (packet_start[c][k] + bits > loss + 1 && packet_start[c][k] < relock && !packet_lflag[c][k])
        fail($sformatf("%s: channel %0d packet %0d has L clear while out of frame", name, c, packet_seq[c][k]));
      if (packet_start[c][k] >= relock && packet_lflag[c][k])
        fail($sformatf("%s: channel %0d packet %0d has L after the relock", name, c, packet_seq[c][k]));
    end
  endtask

  task automatic check_lflags(int c, int loss, int relock, string name);
    check_lflags_since(c, egress_marks[c][0], loss, relock, name);
  endtask

  // Loss of frame on every generated channel, by three F-bit errors (DS3) or four alignment errors (E3).
  task automatic lose_and_relock(string name);
    int locks [CHANNELS];
    int loss;
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      locks[c] = egress_locks[c];
      if (gen_source[c] == SOURCE_E3) gen_fas_errors[c] = 64'hF << (gen_frame[c] + 2);
      if (gen_source[c] == SOURCE_DS3) begin
        gen_f_error_at[c] = rx_index[c] + 500 + 300 * c;
        gen_f_error_count[c] = 3;
      end
      if (gen_source[c] == SOURCE_DS3 || gen_source[c] == SOURCE_E3) apb_write(channel_reg(c, EVENTS), 32'hF);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (gen_source[c] != SOURCE_DS3 && gen_source[c] != SOURCE_E3) continue;
      wait_locked(c, locks[c] + 1, 40000);
      loss = gen_source[c] == SOURCE_E3 ? gen_fas_error_last[c] : gen_f_error_last[c];
      if (gen_source[c] == SOURCE_E3)
        check(egress_marks[c][locks[c]] == predict_e3_mark(c, loss + 1), $sformatf("%s: channel %0d relock mark %0d", name, c, egress_marks[c][locks[c]]));
      else
        check(ds3_mark_possible(c, loss + 1, egress_marks[c][locks[c]]), $sformatf("%s: channel %0d relock mark %0d", name, c, egress_marks[c][locks[c]]));
      check_lflags(c, loss, egress_marks[c][locks[c]], name);
      apb_read(channel_reg(c, EVENTS), data);
      check(data[1:0] == 2'b11, $sformatf("%s: channel %0d EVENTS %h after loss of frame and relock", name, c, data));
    end
  endtask

  // TEST: E3 AND MIXED TRAFFIC
  task automatic test_traffic(bit mixed);
    int alarm_channel;
    int source;
    int mode;
    int value;
    int checked;
    int limit;
    logic [31:0] data;

    group_start();
    ready_mode = 2;
    load_vectors();
    for (int c = 0; c < CHANNELS; c++) line_requests(c, 1, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      mode = mixed ? (c % 2 == 0 && c != 0) : 1;
      if (c == 0) source = mixed ? SOURCE_DS3_VECTOR : SOURCE_E3_VECTOR;
      else source = mode ? SOURCE_E3 : SOURCE_DS3;
      enable_channel(c, mode, mixed ? (c == 2 ? 0 : (c == 3 ? 2 : (c == 5 ? 6 : 4))) : 4, 8, source, 1, 0);
    end
    if (mixed) begin
      gen_alarm_from[6] = 6;
      gen_alarm_to[6] = 9;
    end else begin
      gen_alarm_from[3] = 8;
      gen_alarm_to[3] = 12;
    end
    for (int c = 0; c < CHANNELS; c++) wait_locked(c, 1, 60000);
    while (rx_index[0] < rx_limit[0]) @(posedge clk_core);
    wait_cycles(3000);
    check(e3_lock_vector[1] == e3_lock_vector[0] + 759, "E3 vector mark is not 759 bits after its lock");
    group_end(mixed ? "mixed lock" : "e3 lock");

    group_start();
    check(egress_vector_index[0] == (mixed ? ds3_packet_words : e3_packet_words),
          $sformatf("channel 0 matched %0d vector words of %0d", egress_vector_index[0], mixed ? ds3_packet_words : e3_packet_words));
    check(egress_marks[0][0] == egress_vector_mark[0],
          $sformatf("channel 0 first in-frame bit %0d, vector %0d", egress_marks[0][0], egress_vector_mark[0]));
    group_end(mixed ? "mixed DS3 vector packets" : "e3 vector packets");

    group_start();
    for (int c = 1; c < CHANNELS; c++) begin
      mode = mixed ? (c % 2 == 0 && c != 0) : 1;
      if (mode == 1 && egress_marks[c][0] != predict_e3_mark(c, 0))
        fail($sformatf("channel %0d E3 mark %0d, expected %0d", c, egress_marks[c][0], predict_e3_mark(c, 0)));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      checked = check_loopback(c, egress_marks[c][0], mixed ? "mixed playout" : "e3 playout");
      check(checked >= 8 * E3_BITS, $sformatf("channel %0d checked only %0d played bits", c, checked));
      expect_counter(c, RX_EARLY, 0, "RX_EARLY");
      expect_counter(c, RX_DUPLICATE, 0, "RX_DUPLICATE");
      expect_counter(c, RX_MALFORMED, 0, "RX_MALFORMED");
      expect_counter(c, PBIT_ERRORS, 0, "PBIT_ERRORS");
      apb_read(channel_reg(c, STATUS), data);
      check(data[6] == (mixed ? (c % 2 == 0 && c != 0) : 1) && data[2] == 1 && data[4] == 1, $sformatf("channel %0d STATUS %h", c, data));
    end
    group_end(mixed ? "mixed loopback playout" : "e3 loopback playout");

    // remote defect from the E3 A-bit
    group_start();
    alarm_channel = mixed ? 6 : 3;
    checked = 0;
    for (int k = 0; k < egress_packets[alarm_channel] && k < MAX_PACKETS; k++) begin
      int first_alarm;
      int after_alarm;
      first_alarm = frame_start_at_or_after(alarm_channel, 0, E3_FRAME) + (gen_alarm_from[alarm_channel] - 1) * E3_FRAME;
      after_alarm = first_alarm + (gen_alarm_to[alarm_channel] - gen_alarm_from[alarm_channel]) * E3_FRAME;
      if (packet_lflag[alarm_channel][k]) continue;
      if (packet_start[alarm_channel][k] + E3_BITS < first_alarm && packet_rflag[alarm_channel][k])
        fail($sformatf("channel %0d packet %0d R before the alarm", alarm_channel, packet_seq[alarm_channel][k]));
      if (packet_start[alarm_channel][k] >= first_alarm + E3_FRAME && packet_start[alarm_channel][k] + E3_BITS <= after_alarm) begin
        checked++;
        if (!packet_rflag[alarm_channel][k]) fail($sformatf("channel %0d packet %0d R clear during the alarm", alarm_channel, packet_seq[alarm_channel][k]));
      end
      if (packet_start[alarm_channel][k] >= after_alarm + E3_FRAME && packet_rflag[alarm_channel][k])
        fail($sformatf("channel %0d packet %0d R after the alarm", alarm_channel, packet_seq[alarm_channel][k]));
    end
    check(checked >= 2, $sformatf("only %0d packets inside the E3 alarm", checked));
    group_end(mixed ? "mixed E3 remote defect" : "e3 remote defect");

    group_start();
    lose_and_relock(mixed ? "mixed" : "e3");
    group_end(mixed ? "mixed loss of frame and exact relock on every channel" : "e3 loss of frame and exact relock on every channel");
  endtask

  // TEST: REFRAME
  // Slip that moves the DS3 phase to target, as the shorter of a drop and an insert.
  function automatic int slip_to(int c, int target);
    int d;
    d = (gen_phase[c] - target + 85) % 85;
    return d > 42 ? d - 85 : d;
  endfunction

  // New phase after each loss. Steps of 21 modulo 43 alternate between later and earlier phases,
  // so a relock lands both ahead of and behind the phase that was lost.
  function automatic int relock_target(int c, int lock);
    int target;
    target = c == 4 ? 0 : (c == 6 ? 2 : (5 * c + 11) % 43);
    for (int n = 2; n <= lock; n++) target = (target + 21) % 43;
    return target;
  endfunction

  task automatic test_reframe();
    int stage [CHANNELS];
    int start_frame [CHANNELS];
    int loss [CHANNELS];
    int first_alarm [CHANNELS];
    int phase [CHANNELS];
    int mark;
    int search;
    int busy;
    int in_alarm;
    int distinct;
    logic [31:0] data;
    logic [31:0] status;

    // FF 00 00 FF payload on every channel, two phases in the second candidate block
    group_start();
    phase[0] = 64;
    phase[1] = 0;
    phase[2] = 42;
    phase[3] = 7;
    phase[4] = 19;
    phase[5] = 84;
    phase[6] = 35;
    phase[7] = 13;
    for (int c = 0; c < CHANNELS; c++) begin
      line_requests(c, 0, 0);
      phase_request[c] = phase[c];
      pattern_request[c] = 1;
      enable_channel(c, 0, 4, 8, SOURCE_DS3, 0, 0);
      stage[c] = 0;
    end

    // Each channel steps through its own schedule, counted in its M-frames from the first lock:
    // P-bit errors in frames 0 to 3 and 5 to 6 with a counter clear between, single wrong M-bits in
    // frames 1 and 5, the second wrong M-bit in frame 6 to 8, then relocks after F-bit errors, each
    // with a slip to a new phase.
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        case (stage[c])
          0: if (egress_locks[c] >= 1) begin
            search = phase[c] >= CANDIDATES ? ROTATION_BITS : 0;
            mark = predict_ds3_lock(c, 0);
            check(egress_marks[c][0] == mark && mark >= 0, $sformatf("channel %0d FF 00 00 FF lock at %0d, expected %0d", c, egress_marks[c][0], mark));
            check(frame_position(c, egress_marks[c][0], DS3_FRAME) == 6 * DS3_BITS && egress_marks[c][0] % 85 == phase[c],
                  $sformatf("channel %0d FF 00 00 FF lock at %0d is not the M3 bit of phase %0d", c, egress_marks[c][0], phase[c]));
            check(egress_marks[c][0] >= search && egress_marks[c][0] < search + 3 * DS3_FRAME,
                  $sformatf("channel %0d FF 00 00 FF lock at %0d, search from %0d", c, egress_marks[c][0], search));
            apb_write(channel_reg(c, EVENTS), 32'hF);
            start_frame[c] = gen_frame[c] + 1;
            for (int f = 0; f < 4; f++) gen_p_errors[c][start_frame[c] + f] = 1;
            gen_m_which[c] = c % 4 == 3 ? 3'b011 : 3'b001 << (c % 4);
            gen_m_errors[c][start_frame[c] + 1] = 1;
            gen_m_errors[c][start_frame[c] + 5] = 1;
            gen_m_errors[c][start_frame[c] + 6 + c % 3] = 1;
            if (c % 3 == 1) begin
              gen_alarm_from[c] = start_frame[c] + 1;
              gen_alarm_to[c] = start_frame[c] + 5;
              first_alarm[c] = frame_start_at_or_after(c, rx_index[c], DS3_FRAME) + DS3_FRAME;
            end
            gen_slip[c] = slip_to(c, relock_target(c, 1));
            if (c % 2) gen_pattern[c] = 0;
            stage[c] = 1;
          end
          1: if (gen_frame[c] >= start_frame[c] + 4) begin
            expect_counter(c, PBIT_ERRORS, 4, "PBIT_ERRORS after four errored M-frames");
            apb_write(channel_reg(c, PBIT_ERRORS), 0);
            gen_p_errors[c][start_frame[c] + 5] = 1;
            gen_p_errors[c][start_frame[c] + 6] = 1;
            apb_read(channel_reg(c, EVENTS), data);
            apb_read(channel_reg(c, STATUS), status);
            check(data[0] == 0 && status[2] == 1, $sformatf("channel %0d EVENTS %h STATUS %h after one wrong M-bit", c, data, status));
            if (c % 3 == 1) check(status[3] == 1, $sformatf("channel %0d STATUS %h with X-bits 0", c, status));
            stage[c] = 2;
          end
          2: if (gen_frame[c] >= start_frame[c] + 6) begin
            apb_read(channel_reg(c, EVENTS), data);
            apb_read(channel_reg(c, STATUS), status);
            check(data[0] == 0 && status[2] == 1, $sformatf("channel %0d EVENTS %h STATUS %h after wrong M-bits four M-frames apart", c, data, status));
            if (c % 3 == 1) check(status[3] == 0, $sformatf("channel %0d STATUS %h after the X-bits return", c, status));
            stage[c] = 3;
          end
          3: if (gen_loss_last[c] > egress_marks[c][0] && rx_index[c] > gen_loss_last[c] + 400) begin
            loss[c] = gen_loss_last[c];
            check(gen_m_loss_frame[c] == start_frame[c] + 6 + c % 3, $sformatf("channel %0d M-bit loss in frame %0d", c, gen_m_loss_frame[c]));
            apb_read(channel_reg(c, EVENTS), data);
            apb_read(channel_reg(c, STATUS), status);
            check(data[0] == 1 && status[2] == 0, $sformatf("channel %0d EVENTS %h STATUS %h after wrong M-bits in 2 of 4 M-frames", c, data, status));
            apb_write(channel_reg(c, EVENTS), 32'hF);
            expect_counter(c, PBIT_ERRORS, 2, "PBIT_ERRORS after a clear and two errored M-frames");
            if (c % 3 == 1) begin
              in_alarm = 0;
              for (int k = 0; k < egress_packets[c] && k < MAX_PACKETS; k++) begin
                if (packet_lflag[c][k]) continue;
                if (packet_start[c][k] + DS3_BITS < first_alarm[c] && packet_rflag[c][k])
                  fail($sformatf("channel %0d packet %0d R before the X-bits fell", c, packet_seq[c][k]));
                if (packet_start[c][k] >= first_alarm[c] + DS3_FRAME && packet_start[c][k] + DS3_BITS <= first_alarm[c] + 4 * DS3_FRAME) begin
                  in_alarm++;
                  if (!packet_rflag[c][k]) fail($sformatf("channel %0d packet %0d R clear with X-bits 0", c, packet_seq[c][k]));
                end
                if (packet_start[c][k] >= first_alarm[c] + 5 * DS3_FRAME && packet_rflag[c][k])
                  fail($sformatf("channel %0d packet %0d R after the X-bits returned", c, packet_seq[c][k]));
              end
              check(in_alarm >= 5, $sformatf("channel %0d has only %0d packets inside the X-bit alarm", c, in_alarm));
            end
            stage[c] = 4;
          end
          4: if (egress_locks[c] >= 2 && gen_loss_last[c] < last_mark(c)) begin
            mark = predict_ds3_lock(c, loss[c] + 1);
            check(last_mark(c) == mark, $sformatf("channel %0d relock %0d at %0d, expected %0d", c, egress_locks[c] - 1, last_mark(c), mark));
            check_lflags_since(c, egress_marks[c][egress_locks[c] - 2], loss[c], last_mark(c), "reframe");
            apb_read(channel_reg(c, EVENTS), data);
            check(data[1:0] == 2'b10, $sformatf("channel %0d EVENTS %h after the relock", c, data));
            apb_write(channel_reg(c, EVENTS), 32'hF);
            if (gen_frame[c] < 17 && egress_locks[c] < MAX_LOCKS) begin
              gen_f_error_at[c] = rx_index[c];
              gen_f_error_count[c] = 3;
              gen_slip[c] = slip_to(c, relock_target(c, egress_locks[c]));
              stage[c] = 5;
            end else stage[c] = 6;
          end
          5: if (gen_f_error_count[c] == 0 && rx_index[c] > gen_loss_last[c] + 400) begin
            loss[c] = gen_loss_last[c];
            apb_read(channel_reg(c, EVENTS), data);
            check(data[0] == 1, $sformatf("channel %0d EVENTS %h after three F-bit errors", c, data));
            apb_write(channel_reg(c, EVENTS), 32'hF);
            stage[c] = 4;
          end
          default: ;
        endcase
        if (stage[c] < 6) busy = 1;
      end
      if (cycle > 140000) begin
        fail("reframe schedule did not finish");
        busy = 0;
      end
      @(posedge clk_core);
    end
    group_end("reframe FF 00 00 FF lock, M-bit and F-bit losses, P-bits and R");

    group_start();
    distinct = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      check(egress_locks[c] >= (phase[c] < CANDIDATES ? 3 : 2), $sformatf("channel %0d locked only %0d times", c, egress_locks[c]));
      expect_counter(c, PBIT_ERRORS, 2, "PBIT_ERRORS at the end");
      for (int k = 0; k < 85; k++) distinct += candidates_locked[c][k];
    end
    $display("NOTE %0d channel candidates locked", distinct);
    group_end("reframe relocks on new phases");
  endtask

  // TEST: SEQUENCE FAULTS
  task automatic far_good(int c, int seq, bit expect_play);
    bit [0:767] payload;
    int offset;
    payload = random_payload();
    offset = channel_mode[c] ? 2 * (seq % 2) : seq % 7;
    far_packet(c, channel_mode[c], seq, 0, offset, payload, 0, 0, 0);
    if (expect_play) expect_slot(c, 1, payload, offset);
  endtask

  task automatic test_sequence();
    bit [0:767] payload;
    int value;
    int t [CHANNELS];
    int first [CHANNELS];
    int restart [CHANNELS];
    int mark [CHANNELS];
    int base;
    logic [31:0] data;

    // window, wrap and faults, the same on every channel, while the receive side locks on phases
    // that may wait for the candidate base to move
    group_start();
    for (int c = 0; c < CHANNELS; c++) begin
      line_requests(c, 1, 0);
      phase_request[c] = 43 + 5 * c;
      enable_channel(c, 0, 4, 8, SOURCE_DS3, 0, 0);
      first[c] = tx_epoch_start[c];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      far_good(c, 65532, 1);
      far_good(c, 65533, 1);
      payload = random_payload();
      far_packet(c, 0, 65535, 0, 65535 % 7, payload, 0, 0, 0);
      far_good(c, 65534, 1);
      expect_slot(c, 1, payload, 65535 % 7);
      far_good(c, 0, 1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      payload = random_payload();
      far_packet(c, 0, 2, 0, 2, payload, 0, 0, 0);
      far_packet(c, 0, 1, 0, 1, random_payload(), 1, 0, 0);
      expect_slot(c, 0, 0, 0);
      expect_slot(c, 1, payload, 2);
      far_packet(c, 0, 3, 1, 3, random_payload(), 0, 0, 0);
      expect_slot(c, 0, 0, 0);
      far_packet(c, 0, 4, 0, 4, random_payload(), 3, 0, 0);
      expect_slot(c, 0, 0, 0);
      far_packet(c, 0, 5, 0, 5, random_payload(), 2, 0, 0);
      expect_slot(c, 0, 0, 0);
      far_packet(c, 0, 6, 0, 6, random_payload(), 4, 0, 0);
      expect_slot(c, 0, 0, 0);
      stray_word(c);
      expect_slot(c, 0, 0, 0);
      far_packet(c, 0, 8, 0, 1, random_payload(), 5, 0, 0);
      expect_slot(c, 0, 0, 0);
      far_good(c, 9, 1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      far_good(c, 10, 1);
      far_good(c, 11, 1);
      far_good(c, 12, 1);
      far_packet(c, 0, 10, 0, 3, random_payload(), 0, 0, 0);
      expect_slot(c, 0, 0, 0);
      far_good(c, 14, 1);
      for (int k = 0; k < 6; k++) expect_slot(c, 0, 0, 0);
      far_packet(c, 0, 65532 + 200, 0, 0, random_payload(), 0, 0, 0);
    end
    wait_ingress_idle(8000);
    wait_tx(0, tx_count[0] + 2000, 5000);
    for (int c = 0; c < CHANNELS; c++) far_packet(c, 0, 65532, 0, 65532 % 7, random_payload(), 0, 0, 0);
    wait_ingress_idle(3000);
    for (int c = 0; c < CHANNELS; c++) t[c] = check_segment(c, first[c], 0, 20, 0, 1, "sequence window");
    wait_tx(7, t[7] + 21 * DS3_BITS + 300, 30000);
    for (int c = 0; c < CHANNELS; c++) begin
      t[c] = check_segment(c, first[c], 0, 21, 0, 1, "sequence window");
      check(segment_checked == 21, $sformatf("channel %0d only %0d slots checked", c, segment_checked));
      read_counter(c, PLAY_MISSING, value);
      check(value >= segment_missing && value <= segment_missing + 2 + (tx_count[c] - t[c] - 21 * DS3_BITS) / DS3_BITS,
            $sformatf("channel %0d PLAY_MISSING %0d, %0d missing slots played", c, value, segment_missing));
      expect_counter(c, RX_GOOD, 11, "RX_GOOD");
      expect_counter(c, RX_MALFORMED, 6, "RX_MALFORMED");
      expect_counter(c, RX_LFLAG, 1, "RX_LFLAG");
      expect_counter(c, RX_DUPLICATE, 1, "RX_DUPLICATE");
      expect_counter(c, RX_EARLY, 1, "RX_EARLY");
      expect_counter(c, RX_LATE, 1, "RX_LATE");
      apb_read(channel_reg(c, EVENTS), data);
      check(data[2] == 0, $sformatf("channel %0d EVENTS.RESYNC set without a run", c));
    end
    group_end("sequence window, wrap, duplicate, early, late, malformed, L");

    // a run broken by an L packet does not resynchronize
    group_start();
    for (int c = 0; c < CHANNELS; c++) begin
      base = (65532 + (tx_count[c] - t[c]) / DS3_BITS) % 65536;
      for (int k = 0; k < 5; k++) far_packet(c, 0, base - 8 - k, 0, 0, random_payload(), 0, 0, 0);
      far_packet(c, 0, base + 20, 1, 0, random_payload(), 0, 0, 0);
      for (int k = 0; k < 7; k++) far_packet(c, 0, base + 400 + k, 0, 0, random_payload(), 0, 0, 0);
      far_packet(c, 0, base + 21, 0, 0, random_payload(), 0, 0, 0);
    end
    wait_ingress_idle(5000);
    wait_cycles(50);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_reg(c, EVENTS), data);
      check(data[2] == 0, $sformatf("channel %0d EVENTS.RESYNC set by a run that an L packet broke", c));
      expect_counter(c, RX_LATE, 6, "RX_LATE");
      expect_counter(c, RX_EARLY, 8, "RX_EARLY");
    end
    group_end("sequence run count cleared by L");

    // far-end restart into the early half
    group_start();
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 8; k++) far_packet(c, 0, 20000 + k, 0, (20000 + k) % 7, random_payload(), 0, 0, 0);
    wait_ingress_idle(5000);
    wait_cycles(50);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_reg(c, EVENTS), data);
      check(data[2] == 1, $sformatf("channel %0d EVENTS.RESYNC not set after eight early packets", c));
      apb_read(channel_reg(c, STATUS), data);
      check(data[4] == 0, $sformatf("channel %0d still PLAYING after resynchronization", c));
      apb_write(channel_reg(c, EVENTS), 32'h4);
      expect_counter(c, RX_EARLY, 16, "RX_EARLY");
      restart[c] = slot_count[c];
      mark[c] = tx_count[c];
      for (int k = 8; k < 14; k++) far_good(c, 20000 + k, 1);
    end
    wait_ingress_idle(5000);
    wait_tx(7, tx_count[7] + 6 * DS3_BITS + 2000, 20000);
    for (int c = 0; c < CHANNELS; c++) begin
      void'(check_segment(c, mark[c], restart[c], 6, 0, 0, "sequence restart, early half"));
      check(segment_checked >= 5, $sformatf("channel %0d only %0d slots checked after the restart", c, segment_checked));
    end

    // far-end restart into the late half
    for (int c = 0; c < CHANNELS; c++) begin
      restart[c] = slot_count[c];
      for (int k = 0; k < 8; k++) far_packet(c, 0, 60000 + k, 0, (60000 + k) % 7, random_payload(), 0, 0, 0);
    end
    wait_ingress_idle(5000);
    wait_cycles(50);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_reg(c, EVENTS), data);
      check(data[2] == 1, $sformatf("channel %0d EVENTS.RESYNC not set after eight late packets", c));
      expect_counter(c, RX_LATE, 14, "RX_LATE");
      mark[c] = tx_count[c];
      for (int k = 8; k < 14; k++) far_good(c, 60000 + k, 1);
    end
    wait_ingress_idle(5000);
    wait_tx(7, tx_count[7] + 6 * DS3_BITS + 2000, 20000);
    for (int c = 0; c < CHANNELS; c++) begin
      void'(check_segment(c, mark[c], restart[c], 6, 0, 0, "sequence restart, late half"));
      check(segment_checked >= 5, $sformatf("channel %0d only %0d slots checked after the restart", c, segment_checked));
    end
    group_end("sequence far-end restarts and resynchronization");

    group_start();
    for (int c = 0; c < CHANNELS; c++) wait_locked(c, 1, 60000);
    $display("NOTE phases 43 to 78 locked at bits %0d %0d %0d %0d %0d %0d %0d %0d", egress_marks[0][0], egress_marks[1][0],
             egress_marks[2][0], egress_marks[3][0], egress_marks[4][0], egress_marks[5][0], egress_marks[6][0], egress_marks[7][0]);
    group_end("sequence receive locks outside the first candidate base");

    // enable in mid-stream, START_DEPTH 2 and RESYNC_COUNT 3, one channel after another
    group_start();
    for (int c = 0; c < CHANNELS; c++) begin
      disable_channel(c);
      for (int k = 0; k < 10; k++) apb_write(channel_reg(c, TX_PACKETS + 12'(4 * k)), 0);
      apb_write(channel_reg(c, EVENTS), 32'hF);
    end
    for (int k = 0; k < 24; k++) begin
      for (int c = 0; c < CHANNELS; c++) far_packet(c, 0, 40000 + k, 0, (40000 + k) % 7, random_payload(), 0, 10, 20);
      ingress_push_idle(30);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      while (!ingress_in_gap || ingress_gap_channel != c) @(posedge clk_core);
      first[c] = ingress_last_seq[c];
      enable_channel(c, 0, 2, 3, SOURCE_NONE, 0, 0);
      mark[c] = ingress_last_seq[c];
    end
    wait_ingress_idle(20000);
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++) begin
      read_counter(c, RX_GOOD, value);
      check(value >= 40023 - mark[c] && value <= 40023 - mark[c] + 1, $sformatf("channel %0d RX_GOOD %0d after enable at sequence %0d", c, value, mark[c]));
      check(value <= 40023 - first[c], $sformatf("channel %0d RX_GOOD %0d counts the packet open at enable (%0d)", c, value, first[c]));
      expect_counter(c, RX_MALFORMED, 0, "RX_MALFORMED");
      expect_counter(c, RX_LATE, 0, "RX_LATE");
      for (int k = 0; k < 3; k++) far_packet(c, 0, 100 + k, 0, 0, random_payload(), 0, 0, 0);
    end
    wait_ingress_idle(5000);
    wait_cycles(50);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_reg(c, EVENTS), data);
      check(data[2] == 1, $sformatf("channel %0d EVENTS.RESYNC not set after three early packets with RESYNC_COUNT 3", c));
      expect_counter(c, RX_EARLY, 3, "RX_EARLY");
    end
    group_end("sequence enable in mid-stream and RESYNC_COUNT 3");
  endtask

  // TEST: WINDOW
  // Highest accepted d (SLOTS - 2) and slot words of a channel in its mode.
  function automatic int last_d(int c);
    return channel_mode[c] ? 83 : 91;
  endfunction

  function automatic int slot_words(int c);
    return channel_mode[c] ? 12 : 11;
  endfunction

  task automatic test_window();
    int kept_count [CHANNELS];
    bit [0:767] payload;
    bit [0:767] kept [8];
    int t;
    int first;
    int play;
    int value;
    int good_before;
    int late_before;
    int good;
    int late;
    int outcome [8];
    int lead [8];
    int base3;
    logic [31:0] data;

    for (int c = 0; c < CHANNELS; c++) kept_count[c] = 0;

    // d = SLOTS - 2 with the buffer nearly full, DS3 on channels 0, 2 and 3, E3 on 4 to 7
    group_start();
    for (int c = 0; c < CHANNELS; c++) line_requests(c, 1, 0);
    for (int c = 0; c < CHANNELS; c++) if (c != 1) enable_channel(c, c >= 4, 127, 8, SOURCE_NONE, 0, 0);
    enable_channel(1, 0, 4, 8, SOURCE_NONE, 0, 0);
    base3 = 7000;
    for (int k = 0; k <= 90; k++)
      for (int c = 0; c < CHANNELS; c++) if (c != 1 && k <= last_d(c) - 1) begin
        if (k < 4 || k > last_d(c) - 5 || k % 9 == 0) begin
          far_good(c, base3 + 100 * c + k, 1);
          kept_count[c]++;
        end else expect_slot(c, 0, 0, 0);
      end
    for (int c = 0; c < CHANNELS; c++) if (c != 1) far_packet(c, channel_mode[c], base3 + 100 * c + last_d(c) + 1, 0, 0, random_payload(), 0, 0, 0);
    wait_ingress_idle(8000);
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++) if (c != 1) begin
      apb_read(channel_reg(c, STATUS), data);
      check(data[4] == 0, $sformatf("channel %0d PLAYING before SLOTS - 1 slots with START_DEPTH 127", c));
      check(fill_level[10*c +: 10] == last_d(c) * slot_words(c),
            $sformatf("channel %0d fill level %0d with %0d slots", c, fill_level[10*c +: 10], last_d(c)));
      expect_counter(c, RX_EARLY, 1, "RX_EARLY at d = SLOTS - 1");
      far_good(c, base3 + 100 * c + last_d(c), 1);
      kept_count[c]++;
    end
    wait_ingress_idle(5000);
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++) if (c != 1) begin
      wait_status(c, 32'h10, 32'h10, "PLAYING with SLOTS - 1 slots");
      check(fill_level[10*c +: 10] >= last_d(c) * slot_words(c) && fill_level[10*c +: 10] <= (last_d(c) + 1) * slot_words(c),
            $sformatf("channel %0d fill level %0d with SLOTS - 1 slots", c, fill_level[10*c +: 10]));
    end
    group_end("window d = SLOTS - 2 accepted");

    // mid-packet valid gap on channel 1
    group_start();
    for (int k = 0; k < 4; k++) far_good(1, 500 + k, 1);
    wait_ingress_idle(2000);
    first = tx_epoch_start[1];
    t = -1;
    for (int k = 0; k < 40 && t < 0; k++) begin
      wait_cycles(500);
      t = find_payload(1, first, slot_payload[1][0], DS3_BITS);
    end
    check(t >= 0, "window: first slot never played");
    play = 500 + (tx_count[1] - t) / DS3_BITS;
    far_good(1, 504, 1);
    payload = random_payload();
    far_packet(1, 0, 505, 0, 505 % 7, payload, 0, 5, (505 - play + 3) * DS3_BITS);
    for (int k = 0; k < 1; k++) expect_slot(1, 0, 0, 0);
    wait_ingress_idle(10000);
    wait_cycles(50);
    expect_counter(1, RX_LATE, 1, "RX_LATE after the mid-packet gap");
    expect_counter(1, RX_GOOD, 5, "RX_GOOD after the mid-packet gap");
    play = 500 + (tx_count[1] - t) / DS3_BITS;
    for (int k = slot_count[1]; k < play + 3 - 500; k++) expect_slot(1, 0, 0, 0);
    group_end("window mid-packet gap counted late");

    // eop around the read-ahead point of its slot
    group_start();
    lead[0] = 400;
    lead[1] = 250;
    lead[2] = 160;
    lead[3] = 110;
    lead[4] = 70;
    lead[5] = 40;
    lead[6] = 15;
    lead[7] = 0;
    for (int k = 0; k < 8; k++) begin
      int slot;
      slot = 500 + slot_count[1];
      kept[k] = random_payload();
      read_counter(1, RX_GOOD, good_before);
      read_counter(1, RX_LATE, late_before);
      far_packet(1, 0, slot, 0, slot % 7, kept[k], 0, 21, 1 << 30);
      while (!ingress_in_gap) @(posedge clk_core);
      while (tx_count[1] < t + (slot - 500) * DS3_BITS - lead[k]) @(posedge clk_core);
      ingress_idle = 0;
      wait_ingress_idle(1000);
      wait_cycles(60);
      read_counter(1, RX_GOOD, good);
      read_counter(1, RX_LATE, late);
      outcome[k] = (good == good_before + 1) ? 1 : ((late == late_before + 1) ? 0 : -1);
      check(outcome[k] >= 0, $sformatf("eop %0d bits ahead: RX_GOOD %0d to %0d, RX_LATE %0d to %0d", lead[k], good_before, good, late_before, late));
      expect_slot(1, outcome[k] == 1, kept[k], slot % 7);
      expect_slot(1, 0, 0, 0);
    end
    check(outcome[0] == 1, "eop 400 bits before its slot counted late");
    check(outcome[7] == 0, "eop at the first bit of its slot accepted");
    for (int k = 1; k < 8; k++) check(!(outcome[k] == 1 && outcome[k - 1] == 0), "read-ahead outcomes not monotonic");
    $display("NOTE read-ahead outcomes (400 250 160 110 70 40 15 0 bits ahead): %0d %0d %0d %0d %0d %0d %0d %0d",
             outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6], outcome[7]);
    wait_tx(1, t + slot_count[1] * DS3_BITS + 100, 40000);
    void'(check_segment(1, first, 0, slot_count[1], 0, 1, "window playout"));
    check(segment_checked == slot_count[1], $sformatf("window checked %0d of %0d slots", segment_checked, slot_count[1]));
    group_end("window eop inside the read-ahead");

    group_start();
    wait_tx(7, tx_epoch_start[7] + 85 * E3_BITS + 4000, 80000);
    wait_tx(3, tx_epoch_start[3] + 93 * DS3_BITS + 4000, 80000);
    for (int c = 0; c < CHANNELS; c++) if (c != 1) begin
      void'(check_segment(c, tx_epoch_start[c], 0, last_d(c) + 1, channel_mode[c], 1, "window d = SLOTS - 2 playout"));
      check(segment_checked == last_d(c) + 1, $sformatf("channel %0d checked %0d of %0d slots", c, segment_checked, last_d(c) + 1));
      expect_counter(c, RX_GOOD, kept_count[c], "RX_GOOD");
    end
    group_end("window d = SLOTS - 2 played in place");

    // half-range edge with one channel enabled, DS3 across the sequence wrap, then E3
    group_start();
    for (int c = 0; c < CHANNELS; c++) disable_channel(c);
    for (int mode = 0; mode < 2; mode++) begin
      int base;
      int early_before;
      int early_between;
      int early_after;
      int late_between;
      int late_after;
      string name;
      name = mode ? "E3" : "DS3";
      base = mode ? 5000 : 40000;
      enable_channel(0, mode, 4, 15, SOURCE_NONE, 0, 0);
      read_counter(0, RX_GOOD, good_before);
      read_counter(0, RX_LATE, late_before);
      read_counter(0, RX_EARLY, early_before);
      far_good(0, base, 0);
      far_packet(0, mode, (base + 32767) % 65536, 0, 0, random_payload(), 0, 0, 0);
      wait_ingress_idle(1000);
      wait_cycles(20);
      read_counter(0, RX_LATE, late_between);
      read_counter(0, RX_EARLY, early_between);
      check(early_between == early_before + 1 && late_between == late_before,
            $sformatf("%s d = +32767: RX_EARLY %0d to %0d, RX_LATE %0d to %0d", name, early_before, early_between,
                      late_before, late_between));
      far_packet(0, mode, (base + 32768) % 65536, 0, 0, random_payload(), 0, 0, 0);
      wait_ingress_idle(1000);
      wait_cycles(20);
      read_counter(0, RX_LATE, late_after);
      read_counter(0, RX_EARLY, early_after);
      check(late_after == late_between + 1 && early_after == early_between,
            $sformatf("%s d = -32768: RX_LATE %0d to %0d, RX_EARLY %0d to %0d", name, late_between, late_after,
                      early_between, early_after));
      expect_counter(0, RX_GOOD, good_before + 1, {name, " RX_GOOD of the base packet"});
      disable_channel(0);
    end
    group_end("window d = +32767 early, d = -32768 late");
  endtask

  // TEST: RESETS
  task automatic test_resets();
    longint taken;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value_a;
    logic [31:0] value_b;
    bit error;
    bit completed;
    int seen_old;
    int seen_new;
    int checked;
    real delays [12];

    group_start();
    for (int c = 0; c < 2; c++) line_requests(c, 1, 0);
    line_requests(6, 1, 0);
    enable_channel(0, 0, 4, 8, SOURCE_DS3, 1, 0);
    enable_channel(1, 0, 4, 8, SOURCE_DS3, 1, 0);
    wait_locked(0, 1, 40000);
    wait_locked(1, 1, 40000);
    wait_cycles(5000);
    group_end("resets traffic up");

    // APB reset during a write, at several phases
    group_start();
    value_a = CTRL_RESET;
    value_b = 32'h000F_7F02;
    delays[0] = 1.0;
    delays[1] = 9.0;
    delays[2] = 21.0;
    delays[3] = 33.5;
    delays[4] = 44.0;
    delays[5] = 58.0;
    delays[6] = 71.0;
    delays[7] = 87.0;
    delays[8] = 103.0;
    delays[9] = 131.0;
    delays[10] = 167.0;
    delays[11] = 230.0;
    seen_old = 0;
    seen_new = 0;
    for (int k = 0; k < 12; k++) begin
      apb_read(channel_reg(7, CTRL), old_value);
      new_value = (old_value == value_a) ? value_b : value_a;
      @(posedge clk_apb);
      #1;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 1;
      apb_paddr = channel_reg(7, CTRL);
      apb_pwdata = new_value;
      completed = 0;
      fork
        begin
          #(delays[k]);
          rst_apb_n = 0;
        end
        begin
          @(posedge clk_apb);
          #1;
          apb_penable = 1;
          forever begin
            @(negedge clk_apb);
            if (!rst_apb_n) break;
            if (apb_pready === 1'b1) begin
              completed = 1;
              @(posedge clk_apb);
              #1;
              break;
            end
          end
        end
      join
      apb_psel = 0;
      apb_penable = 0;
      repeat (3) @(posedge clk_apb);
      #(apb_period_ns * 0.3);
      rst_apb_n = 1;
      apb_access(0, channel_reg(7, CTRL), 0, data, error, 1);
      check(!error, "first access after the APB reset answered with pslverr");
      if (data == old_value) seen_old++;
      else if (data == new_value) seen_new++;
      else fail($sformatf("CTRL %h after an APB reset %0.1f ns into a write of %h over %h", data, delays[k], new_value, old_value));
      check(!completed || data == new_value, "write completed before the APB reset but not done");
    end
    $display("NOTE APB reset during a write: %0d not done, %0d done", seen_old, seen_new);
    check(seen_old > 0 && seen_new > 0, "APB reset phases did not cover both outcomes");
    apb_read(channel_reg(0, CTRL), data);
    check(data == 32'h0008_0401, $sformatf("channel 0 CTRL %h after APB resets", data));
    apb_read(channel_reg(0, STATUS), data);
    check(data[4] == 1 && data[2] == 1, $sformatf("channel 0 STATUS %h after APB resets", data));
    wait_cycles(3000);
    for (int c = 0; c < 2; c++) begin
      checked = check_loopback(c, egress_marks[c][0], "resets playout across APB resets");
      check(checked > 4 * DS3_BITS, $sformatf("channel %0d checked %0d bits", c, checked));
    end
    group_end("resets APB reset alone");

    // core reset alone, in mid-traffic
    group_start();
    far_packet(6, 0, 77, 0, 0, random_payload(), 0, 4, 600);
    while (!(ingress_in_gap && egress_open > 2)) @(posedge clk_core);
    fork
      begin
        apb_access(0, channel_reg(0, RX_GOOD), 0, data, error);
        check(error && data == 0, $sformatf("access waiting at core reset: pslverr %b, data %h", error, data));
      end
      begin
        @(posedge clk_apb);
        @(posedge clk_apb);
        #3.1;
        rst_core_n = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          rx_on[c] = 0;
          loop_on[c] = 0;
          known_disabled[c] = 1;
        end
      end
    join
    ingress_queue.delete();
    ingress_idle = 0;
    apb_access(1, channel_reg(1, CTRL), 32'h3, data, error);
    check(error && data == 0, "access during core reset not answered with pslverr");
    wait_cycles(20);
    stray_word(0);
    wait_cycles(4);
    taken = ingress_accepted;
    #(period_ns * 0.43);
    rst_core_n = 1;
    apb_access(1, channel_reg(0, CTRL), 32'h1, data, error, 1);
    check(error, "access in the first cycle after the core reset not answered with pslverr");
    repeat (14) @(posedge clk_apb);
    apb_read(REG_ID, data);
    check(data == CHIP_ID, $sformatf("ID %h after core reset", data));
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_reg(c, CTRL), data);
      check(data == CTRL_RESET, $sformatf("channel %0d CTRL %h after core reset", c, data));
      apb_read(channel_reg(c, STATUS), data);
      check(data == 0, $sformatf("channel %0d STATUS %h after core reset", c, data));
    end
    expect_counter(0, RX_GOOD, 0, "RX_GOOD after core reset");
    expect_counter(0, RX_MALFORMED, 0, "RX_MALFORMED after core reset");
    expect_counter(0, TX_PACKETS, 0, "TX_PACKETS after core reset");
    apb_read(REG_EGRESS, data);
    check(data[12:0] == 13'd20, $sformatf("EGRESS %h after core reset", data));
    check(ingress_accepted == taken + 1 && !pkt_rx_valid, "ingress word offered across the core reset not taken once after it");
    group_end("resets core reset alone");

    group_start();
    enable_channel(0, 0, 4, 8, SOURCE_DS3, 1, 0);
    wait_locked(0, 1, 40000);
    wait_cycles(4 * DS3_BITS + 6000);
    checked = check_loopback(0, egress_marks[0][0], "resets playout after core reset");
    check(checked > 4 * DS3_BITS, $sformatf("channel 0 checked %0d bits after core reset", checked));
    group_end("resets traffic after core reset");
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    int value;
    int outcome [64];
    int zeros;
    int ones;
    logic [11:0] unmapped [12];
    int expected [10];

    group_start();
    apb_read(REG_ID, data);
    check(data == CHIP_ID, $sformatf("ID %h", data));
    apb_read(12'h003, data);
    check(data == CHIP_ID, $sformatf("ID at 0x003 reads %h", data));
    apb_read(REG_EGRESS, data);
    check(data == 32'd20, $sformatf("EGRESS %h at reset", data));
    apb_read(REG_SUMMARY, data);
    check(data == 0, $sformatf("SUMMARY %h at reset", data));
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_reg(c, CTRL), data);
      check(data == CTRL_RESET, $sformatf("channel %0d CTRL %h at reset", c, data));
      apb_read(channel_reg(c, STATUS), data);
      check(data == 0, $sformatf("channel %0d STATUS %h at reset", c, data));
      apb_read(channel_reg(c, EVENTS), data);
      check(data == 0, $sformatf("channel %0d EVENTS %h at reset", c, data));
      for (int k = 0; k < 10; k++) expect_counter(c, TX_PACKETS + 12'(4 * k), 0, "counter at reset");
    end
    group_end("registers reset values");

    group_start();
    known_disabled[5] = 0;
    apb_write(channel_reg(5, CTRL), 32'hFFFF_FFFF);
    apb_read(channel_reg(5, CTRL), data);
    check(data == CTRL_MASK, $sformatf("CTRL reads %h after writing all ones", data));
    wait_status(5, 32'h43, 32'h41, "ACTIVE in E3");
    apb_write(channel_reg(5, CTRL), 32'h0009_0901);
    apb_read(channel_reg(5, CTRL), data);
    check(data == 32'h0009_0901, $sformatf("CTRL reads %h", data));
    apb_read(channel_reg(5, STATUS), data);
    check(data[6] == 1, "STATUS.MODE changed by a CTRL write while enabled");
    apb_read(REG_SUMMARY, data);
    check(data[7:0] == 8'h20, $sformatf("SUMMARY %h with channel 5 active", data));
    apb_write(channel_reg(5, CTRL), 32'h0009_0900);
    known_disabled[5] = 1;
    wait_status(5, 32'h3, 32'h0, "disabled");

    // a disable written during the enable sequence acts when the sequence ends
    known_disabled[5] = 0;
    apb_write(channel_reg(5, CTRL), 32'h0000_0001);
    apb_write(channel_reg(5, CTRL), 32'h0000_0000);
    wait_cycles(40);
    apb_read(channel_reg(5, STATUS), data);
    check(data[1:0] == 0, $sformatf("STATUS %h after enable then disable during the sequence", data));
    known_disabled[5] = (data[1:0] == 0);
    wait_cycles(20);
    known_disabled[5] = 0;
    apb_write(channel_reg(5, CTRL), 32'h0000_0001);
    apb_write(channel_reg(5, CTRL), 32'h0000_0000);
    apb_write(channel_reg(5, CTRL), 32'h0000_0001);
    wait_cycles(60);
    apb_read(channel_reg(5, STATUS), data);
    check(data[1:0] == 2'b01, $sformatf("STATUS %h after enable, disable, enable", data));
    apb_write(channel_reg(5, CTRL), CTRL_RESET);
    known_disabled[5] = 1;
    wait_status(5, 32'h3, 32'h0, "disabled");
    foreach (unmapped[k]) unmapped[k] = 0;
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h010;
    unmapped[2] = 12'h0FC;
    unmapped[3] = 12'h10C;
    unmapped[4] = 12'h11C;
    unmapped[5] = 12'h148;
    unmapped[6] = 12'h1FC;
    unmapped[7] = 12'h900;
    unmapped[8] = 12'hA28;
    unmapped[9] = 12'hFFC;
    unmapped[10] = 12'h84C;
    unmapped[11] = 12'h018;
    for (int k = 0; k < 12; k++) begin
      apb_access(0, unmapped[k], 0, data, error);
      check(error && data == 0, $sformatf("read of unmapped %h: pslverr %b data %h", unmapped[k], error, data));
      apb_access(1, unmapped[k], 32'hFFFF_FFFF, data, error);
      check(error, $sformatf("write to unmapped %h without pslverr", unmapped[k]));
    end
    apb_write(REG_ID, 0);
    apb_write(REG_EGRESS, 32'hFFFF_FFFF);
    apb_write(REG_SUMMARY, 32'hFFFF_FFFF);
    apb_write(channel_reg(2, STATUS), 32'hFFFF_FFFF);
    apb_read(REG_ID, data);
    check(data == CHIP_ID, "ID changed by a write");
    apb_read(REG_EGRESS, data);
    check(data == 32'd20, "EGRESS changed by a write");
    apb_read(REG_SUMMARY, data);
    check(data == 0, "SUMMARY changed by a write");
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_reg(c, CTRL), data);
      check(data == CTRL_RESET, $sformatf("channel %0d CTRL %h after unmapped and read-only writes", c, data));
      apb_read(channel_reg(c, STATUS), data);
      check(data == 0, $sformatf("channel %0d STATUS %h after writes", c, data));
    end
    group_end("registers writes, read-only and unmapped addresses");

    // every counter of every channel counts and clears alone
    group_start();
    for (int c = 0; c < CHANNELS; c++) begin
      line_requests(c, 1, 0);
      enable_channel(c, 0, 4, 8, SOURCE_DS3, 0, 0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      far_good(c, 10, 0);
      far_good(c, 11, 0);
      far_good(c, 11, 0);
      far_good(c, 8, 0);
      far_good(c, 200, 0);
      far_packet(c, 0, 12, 1, 5, random_payload(), 0, 0, 0);
      stray_word(c);
      far_good(c, 13, 0);
    end
    wait_packets(7, 2, 3000);
    wait_ingress_idle(4000);
    wait_cycles(4 * DS3_BITS);
    for (int c = 0; c < CHANNELS; c++) begin
      rx_on[c] = 0;
      line_requests(c, 0, 0);
    end
    wait_cycles(50);
    for (int c = 0; c < CHANNELS; c++) begin
      expected[0] = egress_packets[c];
      expected[1] = 0;
      expected[2] = 3;
      expected[3] = 1;
      expected[4] = 1;
      expected[5] = 1;
      expected[6] = 1;
      expected[7] = 1;
      read_counter(c, PLAY_MISSING, expected[8]);
      check(expected[8] >= 1, $sformatf("channel %0d PLAY_MISSING %0d with slot 12 missing", c, expected[8]));
      expected[9] = 0;
      for (int k = 0; k < 8; k++) expect_counter(c, TX_PACKETS + 12'(4 * k), expected[k], $sformatf("counter %0d", k));
      expect_counter(c, PBIT_ERRORS, 0, "PBIT_ERRORS");
      for (int k = 0; k < 10; k++) begin
        apb_write(channel_reg(c, TX_PACKETS + 12'(4 * k)), 32'h1234_5678);
        expect_counter(c, TX_PACKETS + 12'(4 * k), 0, $sformatf("counter %0d after a clearing write", k));
        if (k < 9) expect_counter(c, TX_PACKETS + 12'(4 * (k + 1)), expected[k + 1], $sformatf("counter %0d after clearing counter %0d", k + 1, k));
      end
      apb_write(channel_reg(c, EVENTS), 32'hF);
      apb_read(channel_reg(c, EVENTS), data);
      check(data[3:0] == 0, $sformatf("channel %0d EVENTS %h after writing ones", c, data));
    end
    for (int c = 0; c < CHANNELS; c++) if (c != 1) disable_channel(c);
    line_requests(1, 1, 0);
    group_end("registers counters count and clear");

    // counter clear against its event
    group_start();
    zeros = 0;
    ones = 0;
    for (int k = 0; k < 44; k += 2) begin
      stray_word(1);
      wait_cycles(30);
      fork
        apb_write(channel_reg(1, RX_MALFORMED), 0);
        begin
          wait_cycles(k);
          stray_word(1);
        end
      join
      wait_cycles(40);
      read_counter(1, RX_MALFORMED, value);
      outcome[k] = value;
      if (value == 0) zeros++;
      else if (value == 1) ones++;
      else fail($sformatf("RX_MALFORMED %0d after a clear against an event %0d cycles in", value, k));
      if (k > 0 && outcome[k - 2] == 1 && value == 0) fail("clear against event outcomes not monotonic");
    end
    check(zeros > 0 && ones > 0, $sformatf("counter clear sweep gave %0d zeros and %0d ones", zeros, ones));
    group_end("registers counter clear against its event");

    // W1C against its event, RESYNC with RESYNC_COUNT 1
    group_start();
    enable_channel(2, 0, 4, 1, SOURCE_NONE, 0, 0);
    far_good(2, 0, 0);
    far_good(2, 500, 0);
    wait_ingress_idle(500);
    wait_cycles(30);
    zeros = 0;
    ones = 0;
    for (int k = 0; k < 48; k += 2) begin
      far_good(2, 1000 * k + 7, 0);
      wait_ingress_idle(500);
      wait_cycles(20);
      apb_read(channel_reg(2, EVENTS), data);
      check(data[2] == 1, "EVENTS.RESYNC not set before the sweep step");
      fork
        apb_write(channel_reg(2, EVENTS), 32'h4);
        begin
          wait_cycles(k);
          far_good(2, 1000 * k + 300, 0);
        end
      join
      wait_ingress_idle(500);
      wait_cycles(30);
      apb_read(channel_reg(2, EVENTS), data);
      outcome[k] = data[2];
      if (data[2]) ones++;
      else zeros++;
      if (k > 0 && outcome[k - 2] == 1 && data[2] == 0) fail("W1C against event outcomes not monotonic");
      if (!data[2]) begin
        far_good(2, 1000 * k + 600, 0);
        wait_ingress_idle(500);
      end
    end
    check(zeros > 0 && ones > 0, $sformatf("W1C sweep gave %0d zeros and %0d ones", zeros, ones));
    group_end("registers W1C against its event");

    // counter carries: five ingress counters past 130, the rest past 3, then a clear and a restart
    group_start();
    test_counter_carries();
    group_end("registers counters past their low bits, exact across a clear");

    // a control word that is also the eop is malformed only, with no L or sequence check
    group_start();
    short_words = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      short_packet(c, 2000 * c - 500, 1);
      short_packet(c, 2000 * c + 1500, 0);
    end
    wait_ingress_idle(2000);
    wait_cycles(50);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_counter(c, RX_LFLAG, 20, "RX_LFLAG unchanged by a one-word L packet");
      expect_counter(c, RX_EARLY, 20, "RX_EARLY unchanged by a one-word early packet");
      expect_counter(c, RX_MALFORMED, 82, "RX_MALFORMED after two one-word packets");
    end
    group_end("registers one-word packets");
  endtask

  int short_words = 2;

  function automatic void short_packet(int c, int seq, bit lflag);
    ingress_entry_t entry;
    for (int w = 0; w < short_words; w++) begin
      entry = '0;
      entry.chan = c;
      entry.sop = (w == 0);
      entry.eop = (w == short_words - 1);
      entry.nbytes = 4;
      entry.data = w == 0 ? {16'(seq), lflag, 1'b0, 3'd0, 11'd0} : 32'hA5A5_A5A5;
      ingress_queue.push_back(entry);
    end
  endfunction

  // A short packet is counted at its control word and again as malformed at eop. A duplicate or L
  // packet follows every late or early one to keep the run count from resynchronizing.
  function automatic void counter_events(int c, int count, int late, int early, int duplicate, int duplicates, int lflag_seq);
    for (int k = 0; k < count; k++) begin
      short_packet(c, late - k % 20, 0);
      short_packet(c, duplicate + k % duplicates, 0);
      short_packet(c, early + k % 100, 0);
      short_packet(c, lflag_seq, 1);
    end
  endfunction

  task automatic expect_counters(int c, int expected [10], string name);
    for (int k = 0; k < 10; k++) expect_counter(c, TX_PACKETS + 12'(4 * k), expected[k], $sformatf("%s counter %0d", name, k));
  endtask

  task automatic test_counter_carries();
    int expected [10];
    int base;
    int t [CHANNELS];
    int from [CHANNELS];

    // held buffer, no playout: twelve good packets and 135 of each fault
    for (int c = 0; c < CHANNELS; c++) begin
      if (!known_disabled[c]) disable_channel(c);
      for (int k = 0; k < 10; k++) apb_write(channel_reg(c, TX_PACKETS + 12'(4 * k)), 0);
    end
    // E3 bits on a DS3 channel never lock, so no lock transition is lost among the dropped packets.
    ready_mode = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      line_requests(c, 0, 0);
      enable_channel(c, 0, 127, 8, SOURCE_E3, 0, 0);
    end
    for (int c = 0; c < CHANNELS; c++) for (int k = 0; k < 12; k++) far_good(c, 1000 * c + 100 + k, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      base = 1000 * c + 100;
      counter_events(c, 135, base - 10, base + 300, base, 12, base);
    end
    wait_ingress_idle(12000);
    ready_mode = 1;
    wait_cycles(3 * DS3_BITS + 400);
    for (int c = 0; c < CHANNELS; c++) rx_on[c] = 0;
    wait_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      check(egress_packets[c] >= 4 && egress_drops[c] >= 4, $sformatf("channel %0d sent %0d packets and dropped %0d", c, egress_packets[c], egress_drops[c]));
      expected = '{egress_packets[c], egress_drops[c], 12, 135, 135, 135, 540, 135, 0, 0};
      expect_counters(c, expected, "held");
      for (int k = 0; k < 10; k++) apb_write(channel_reg(c, TX_PACKETS + 12'(4 * k)), 0);
      expect_counter(c, RX_MALFORMED, 0, "RX_MALFORMED after a clear");
      disable_channel(c);
    end

    // playing at START_DEPTH 2 with four missing slots, requests held until the packets are in
    for (int c = 0; c < CHANNELS; c++) begin
      enable_channel(c, 0, 2, 8, SOURCE_NONE, 0, 0);
      from[c] = tx_epoch_start[c];
      base = 2000 * c + 500;
      far_good(c, base, 1);
      for (int k = 0; k < 4; k++) expect_slot(c, 0, 0, 0);
      for (int k = 5; k < 8; k++) far_good(c, base + k, 1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      base = 2000 * c + 500;
      counter_events(c, 20, base - 1000, base + 500, base + 7, 1, base - 1000);
    end
    wait_ingress_idle(12000);
    for (int c = 0; c < CHANNELS; c++) line_requests(c, 1, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      t[c] = -1;
      while (t[c] < 0) begin
        wait_cycles(200);
        t[c] = find_payload(c, from[c], slot_payload[c][0], DS3_BITS);
      end
      wait_tx(c, t[c] + 6 * DS3_BITS - 200, 8000);
      line_requests(c, 0, 0);
    end
    wait_cycles(20);
    for (int c = 0; c < CHANNELS; c++) begin
      void'(check_segment(c, from[c], 0, 5, 0, 1, "counter playout"));
      check(segment_checked == 5, $sformatf("channel %0d counter playout checked %0d slots", c, segment_checked));
      expected = '{0, 0, 4, 20, 20, 20, 80, 20, 4, 0};
      expect_counters(c, expected, "playing");
    end
  endtask

  // TEST: DISABLE
  task automatic test_disable();
    logic [31:0] data;
    int counts_before [10];
    int counts_after [10];
    int checked;
    int best;
    int good;
    int malformed;
    longint words;
    bit [0:767] payload;

    group_start();
    for (int c = 0; c < CHANNELS; c++) line_requests(c, 1, 0);
    enable_channel(0, 0, 4, 8, SOURCE_DS3, 1, 0);
    enable_channel(4, 1, 4, 8, SOURCE_E3, 1, 0);
    wait_locked(0, 1, 60000);
    wait_cycles(6 * DS3_BITS);
    checked = check_loopback(0, egress_marks[0][0], "disable playout before");
    check(checked > DS3_BITS, "channel 0 not playing before the disable");
    group_end("disable traffic up");

    // disable mid-packet with an ingress packet open
    group_start();
    loop_on[0] = 0;
    wait_ingress_idle(2000);
    read_counter(0, RX_GOOD, good);
    read_counter(0, RX_MALFORMED, malformed);
    payload = random_payload();
    far_packet(0, 0, ingress_last_seq[0] + 1, 0, (ingress_last_seq[0] + 1) % 7, payload, 0, 9, 900);
    while (!ingress_in_gap) @(posedge clk_core);
    while (egress_open != 0 || (rx_index[0] - egress_next_start[0]) < 200) @(posedge clk_core);
    words = egress_total_words;
    disable_channel(0);
    wait_cycles(300);
    best = 0;
    for (int k = 0; k < 4; k++) begin
      apb_read(REG_EGRESS, data);
      if (data[4:0] + data[12:8] > best) best = data[4:0] + data[12:8];
    end
    check(best == 19, $sformatf("EGRESS free plus queued %0d with one channel cutting", best));
    counters_snapshot(0, counts_before);
    apb_read(channel_reg(0, STATUS), data);
    check(data[4] == 0 && data[0] == 0 && data[25:16] == 0, $sformatf("channel 0 STATUS %h while disabled", data));
    group_end("disable mid-packet");

    // re-enable in E3 while the packet is still open
    group_start();
    enable_channel(0, 1, 4, 8, SOURCE_E3, 1, 0);
    counters_snapshot(0, counts_after);
    for (int k = 0; k < 10; k++) check(counts_after[k] == counts_before[k], $sformatf("counter %0d changed from %0d to %0d across disable", k, counts_before[k], counts_after[k]));
    wait_ingress_idle(3000);
    wait_cycles(100);
    expect_counter(0, RX_GOOD, good, "RX_GOOD after the spanning packet");
    expect_counter(0, RX_MALFORMED, malformed, "RX_MALFORMED after the spanning packet");
    wait_locked(0, 1, 40000);
    check(egress_packets[0] > 0 && packet_seq[0][0] == 0, "channel 0 E3 packets do not restart at sequence 0");
    wait_cycles(6 * E3_BITS + 3000);
    checked = check_loopback(0, egress_marks[0][0], "disable playout after re-enable in E3");
    check(checked > 2 * E3_BITS, $sformatf("channel 0 checked %0d E3 bits", checked));
    checked = check_loopback(4, egress_marks[4][0], "disable neighbour playout");
    check(checked > 10 * E3_BITS, $sformatf("channel 4 checked %0d bits", checked));
    expect_counter(4, PLAY_MISSING, 0, "neighbour PLAY_MISSING");
    apb_read(channel_reg(0, STATUS), data);
    check(data[6] == 1 && data[4] == 1, $sformatf("channel 0 STATUS %h in E3", data));
    group_end("disable and re-enable in the other mode");

    group_start();
    disable_channel(4);
    disable_channel(0);
    wait_cycles(2000);
    apb_read(REG_SUMMARY, data);
    check(data == 0, $sformatf("SUMMARY %h with all channels disabled", data));
    apb_read(REG_EGRESS, data);
    check(data == 32'd20, $sformatf("EGRESS %h with all channels disabled", data));
    group_end("disable all channels");

    // every channel: enable in each mode, then disable with packets open
    group_start();
    for (int c = 0; c < CHANNELS; c++) begin
      enable_channel(c, 0, 4, 8, SOURCE_NONE, 0, 0);
      wait_cycles(900);
      void'(check_prefix(c, tx_epoch_start[c], tx_count[c], 0, "disable cycle DS3"));
      check(tx_count[c] - tx_epoch_start[c] > 700, $sformatf("channel %0d answered %0d bits", c, tx_count[c] - tx_epoch_start[c]));
      disable_channel(c);
      enable_channel(c, 1, 4, 8, SOURCE_NONE, 0, 0);
      wait_cycles(300);
      void'(check_prefix(c, tx_epoch_start[c], tx_count[c], 1, "disable cycle E3"));
      disable_channel(c);
    end
    for (int c = 0; c < CHANNELS; c++) enable_channel(c, c % 2, 4, 8, c % 2 ? SOURCE_E3 : SOURCE_DS3, 0, 0);
    wait_cycles(1000);
    for (int c = 0; c < CHANNELS; c++) disable_channel(c);
    wait_cycles(500);
    apb_read(REG_EGRESS, data);
    check(data == 32'd20, $sformatf("EGRESS %h after disabling eight channels with packets open", data));
    apb_read(REG_SUMMARY, data);
    check(data == 0, $sformatf("SUMMARY %h with all channels disabled", data));
    group_end("disable and enable every channel in both modes");
  endtask

  // TEST: FILL
  task automatic test_fill();
    int first [CHANNELS];
    int start [CHANNELS];
    int taken [CHANNELS];
    int step [CHANNELS];
    int waited;
    int opening;
    int low [CHANNELS];
    int high [CHANNELS];
    int seq;
    int fill;
    int value;
    int wrong;
    int a0;
    bit parity;
    logic [31:0] data;
    bit [0:767] payload;

    // every channel carries the same schedule with its own payloads
    group_start();
    load_vectors();
    for (int c = 0; c < CHANNELS; c++) begin
      line_requests(c, 1, 0);
      enable_channel(c, 0, 4, 8, SOURCE_NONE, 0, 0);
      first[c] = tx_epoch_start[c];
    end
    wait_tx(7, first[7] + 5200, 8000);
    for (int c = 0; c < CHANNELS; c++) begin
      a0 = -1;
      for (int i = first[c]; i < tx_count[c] && a0 < 0; i++) if (tx_history[c][i] == 0) a0 = i - 2;
      wrong = 0;
      for (int i = 0; i < 4760; i++) if (a0 < 0 || tx_history[c][a0 + i] != ds3_ais_vector[i]) wrong++;
      check(wrong == 0, $sformatf("channel %0d first AIS M-frame differs from the vector in %0d bits", c, wrong));
    end
    group_end("fill DS3 AIS against the vector");

    // packets on time
    group_start();
    for (int c = 0; c < CHANNELS; c++) begin
      far_good(c, 300, 1);
      far_good(c, 301, 1);
      far_packet(c, 0, 302, 1, 302 % 7, random_payload(), 0, 0, 0);
      expect_slot(c, 0, 0, 0);
    end
    wait_ingress_idle(2000);
    wait_cycles(40);
    for (int c = 0; c < CHANNELS; c++) begin
      check(fill_level[10*c +: 10] == 3 * 11, $sformatf("channel %0d fill level %0d with three slots before playout", c, fill_level[10*c +: 10]));
      apb_read(channel_reg(c, STATUS), data);
      check(data[4] == 0 && data[5] == 1 && data[25:16] == 3 * 11, $sformatf("channel %0d STATUS %h with three slots", c, data));
      far_good(c, 303, 1);
    end
    seq = 304;
    wait_ingress_idle(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      low[c] = 1023;
      high[c] = 0;
    end
    for (int k = 0; k < 34; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (k >= 10 && k < 20) begin
          far_packet(c, 0, seq, 1, seq % 7, random_payload(), 0, 0, 0);
          expect_slot(c, 0, 0, 0);
        end else if (k >= 24 && k < 27) begin
          expect_slot(c, 0, 0, 0);
        end else if (k == 9) begin
          // The M-frame from slot 308 ends in AIS, so its odd parity must reach the AIS P-bits.
          payload = random_payload();
          parity = 0;
          for (int i = 0; i < DS3_BITS; i++) if (i % 85 != 0) parity ^= payload[i];
          for (int j = 8; j < 13; j++)
            for (int i = 0; i < DS3_BITS; i++) if (i % 85 != 0) parity ^= slot_payload[c][j][i];
          if (!parity) payload[1] = !payload[1];
          far_packet(c, 0, seq, 0, seq % 7, payload, 0, 0, 0);
          expect_slot(c, 1, payload, seq % 7);
        end else far_good(c, seq, 1);
      end
      seq++;
      for (int i = 0; i < DS3_BITS; i++) begin
        @(posedge clk_core);
        if (k >= 2 && k < 24)
          for (int c = 0; c < CHANNELS; c++) begin
            fill = fill_level[10*c +: 10];
            if (fill < low[c]) low[c] = fill;
            if (fill > high[c]) high[c] = fill;
          end
      end
      if (k == 15)
        for (int c = 0; c < CHANNELS; c++) begin
          apb_read(channel_reg(c, STATUS), data);
          check(data[5] == 1, $sformatf("channel %0d STATUS.FAR_LOSS clear while L packets arrive", c));
          check(data[25:16] + 12 >= fill_level[10*c +: 10] && data[25:16] <= fill_level[10*c +: 10] + 12,
                $sformatf("channel %0d STATUS.FILL_LEVEL %0d, port %0d", c, data[25:16], fill_level[10*c +: 10]));
        end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check(low[c] >= 22 && high[c] <= 66, $sformatf("channel %0d fill level %0d to %0d words with packets on time", c, low[c], high[c]));
      apb_read(channel_reg(c, STATUS), data);
      check(data[5] == 0 && data[4] == 1, $sformatf("channel %0d STATUS %h after good packets resumed", c, data));
      for (int k = 0; k < 3; k++) expect_slot(c, 0, 0, 0);
    end
    wait_tx(7, tx_count[7] + 8 * DS3_BITS, 10000);
    for (int c = 0; c < CHANNELS; c++) line_requests(c, 0, 0);
    wait_cycles(20);
    for (int c = 0; c < CHANNELS; c++) begin
      void'(check_segment(c, first[c], 0, slot_count[c], 0, 1, "fill playout with AIS P-bits"));
      check(segment_checked >= 36, $sformatf("channel %0d fill checked %0d slots", c, segment_checked));
      expect_counter(c, RX_LFLAG, 11, "RX_LFLAG");
      expect_counter(c, RX_GOOD, 3 + 34 - 13, "RX_GOOD");
      read_counter(c, PLAY_MISSING, value);
      check(value >= segment_missing && value <= segment_missing + 2,
            $sformatf("channel %0d PLAY_MISSING %0d, %0d missing slots played", c, value, segment_missing));
    end
    group_end("fill level with packets on time, L packets and AIS");

    // DS3 AIS order across a resynchronization: one that comes in the fourth idle unit (channel 2),
    // one inside the first idle unit (channel 3), and one that stops playing in a slot with
    // OFFSET 4 (channel 4)
    group_start();
    for (int c = 2; c <= 4; c++) begin
      disable_channel(c);
      apb_write(channel_reg(c, EVENTS), 32'hF);
      line_requests(c, 1, 0);
    end
    enable_channel(4, 0, 1, 1, SOURCE_NONE, 0, 0);
    first[4] = tx_epoch_start[4];
    far_good(4, 703, 1);

    // Odd parity over slots 703 and 704 makes the P-bits after the next subframe 0 ones.
    payload = random_payload();
    parity = 0;
    for (int i = 0; i < DS3_BITS; i++) if (i % 85 != 0) parity ^= payload[i] ^ slot_payload[4][0][i];
    if (!parity) payload[1] = !payload[1];
    far_packet(4, 0, 704, 0, 704 % 7, payload, 0, 0, 0);
    expect_slot(4, 1, payload, 704 % 7);
    enable_channel(2, 0, 20, 1, SOURCE_NONE, 0, 0);
    enable_channel(3, 0, 20, 1, SOURCE_NONE, 0, 0);

    // Each channel steps through its own cases in one loop, with the packets sent on line positions.
    for (int c = 2; c <= 4; c++) begin
      step[c] = 0;
      start[c] = -1;
    end
    waited = 0;
    while ((step[2] < 3 || step[3] < 2 || step[4] < 3) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
      if (step[3] == 0) begin
        start[3] = ais_opening(3, tx_epoch_start[3]);
        if (start[3] >= 0) begin
          far_good(3, 900, 0);
          far_packet(3, 0, 899, 0, 0, random_payload(), 0, 0, 0);
          step[3] = 1;
        end
      end else if (step[3] == 1 && ingress_last_seq[3] == 899) begin
        taken[3] = tx_count[3] - start[3];
        step[3] = 2;
      end
      if (step[2] == 0) begin
        start[2] = ais_opening(2, tx_epoch_start[2]);
        if (start[2] >= 0) step[2] = 1;
      end else if (step[2] == 1 && tx_count[2] >= start[2] + 7 * DS3_BITS / 2) begin
        far_good(2, 900, 0);
        far_packet(2, 0, 899, 0, 0, random_payload(), 0, 0, 0);
        step[2] = 2;
      end else if (step[2] == 2 && ingress_last_seq[2] == 899) begin
        taken[2] = tx_count[2] - start[2];
        step[2] = 3;
      end
      if (step[4] == 0 && waited % 100 == 0) begin
        start[4] = find_payload(4, first[4], slot_payload[4][0], DS3_BITS);
        if (start[4] >= 0) step[4] = 1;
      end else if (step[4] == 1 && tx_count[4] >= start[4] + DS3_BITS + 20) begin
        far_packet(4, 0, 705 + 300, 0, 0, random_payload(), 0, 0, 0);
        far_packet(4, 0, 40003, 0, 40003 % 7, random_payload(), 6, 0, 0);
        for (int k = 0; k < 8; k++) expect_slot(4, 0, 0, 0);
        for (int k = 8; k < 14; k++) far_good(4, 40003 + k, 1);
        step[4] = 2;
      end else if (step[4] == 2 && ingress_last_seq[4] == 40003) begin
        taken[4] = tx_count[4] - start[4] - DS3_BITS;
        step[4] = 3;
      end
    end
    check(waited < 20000, $sformatf("AIS order cases stalled at steps %0d %0d %0d", step[2], step[3], step[4]));
    wait_tx(2, start[2] + 9 * DS3_BITS, 10000);
    wait_tx(3, start[3] + 8 * DS3_BITS, 10000);
    wait_tx(4, start[4] + 11 * DS3_BITS + 40, 10000);
    $display("NOTE fill AIS order: resynchronizing packets taken at bit %0d of idle unit 3, bit %0d of idle unit 0, %s",
             taken[2] - 3 * DS3_BITS, taken[3], $sformatf("bit %0d of slot 704", taken[4]));
    check(taken[2] > 3 * DS3_BITS + 100 && taken[2] < 4 * DS3_BITS - 150, "channel 2 resynchronized outside idle unit 3");
    check(taken[3] < DS3_BITS - 150, "channel 3 resynchronized after idle unit 0");
    check(taken[4] < DS3_BITS - 150, "channel 4 resynchronized after slot 704");
    check_ais_order(2, start[2], 0, 9, 0, -1, "fill AIS order, resynchronization in idle unit 3");
    check_ais_order(3, start[3], 0, 8, 0, -1, "fill AIS order, resynchronization in idle unit 0");

    // The M-frame before the missing run opens at the last idle subframe 0 before slot 703.
    opening = ais_opening(4, first[4]);
    check(opening >= 0 && (start[4] - opening) % DS3_BITS == 0,
          $sformatf("channel 4 slot 703 at bit %0d, not a whole unit after the AIS at %0d", start[4], opening));
    opening += 7 * DS3_BITS * (((start[4] - opening) / DS3_BITS - 1) / 7);
    check_ais_order(4, start[4] + 2 * DS3_BITS, 5, 8, -1, opening, "fill AIS order, missing slots after a resynchronization");
    void'(check_segment(4, first[4], 0, 11, 0, 1, "fill AIS order, playout across a resynchronization"));
    check(segment_checked == 11, $sformatf("channel 4 checked %0d of 11 slots across the resynchronization", segment_checked));
    for (int c = 2; c <= 4; c++) begin
      apb_read(channel_reg(c, EVENTS), data);
      check(data[2] == 1, $sformatf("channel %0d EVENTS.RESYNC not set", c));
      apb_read(channel_reg(c, STATUS), data);
      check(data[4] == (c == 4), $sformatf("channel %0d STATUS %h after the resynchronization", c, data));
      line_requests(c, 0, 0);
    end
    group_end("fill DS3 AIS order across a resynchronization");
  endtask

  // TEST: GATING
  task automatic test_gating();
    logic [31:0] data;

    // quiet idle after reset
    group_start();
    wait_cycles(400);
    apb_read(REG_ID, data);
    check(data == CHIP_ID, $sformatf("ID %h after a quiet idle", data));
    apb_read(REG_EGRESS, data);
    check(data == 32'd20, $sformatf("EGRESS %h after a quiet idle", data));
    apb_read(REG_SUMMARY, data);
    check(data == 0, $sformatf("SUMMARY %h after a quiet idle", data));
    for (int c = 0; c < CHANNELS; c++) expect_counter(c, TX_PACKETS, 0, "TX_PACKETS after a quiet idle");
    wait_cycles(400);
    group_end("gating quiet idle");

    // counts taken before the clocks stop
    group_start();
    for (int c = 0; c < CHANNELS; c++) enable_channel(c, c % 2, 4, 8, c % 2 ? SOURCE_E3 : SOURCE_DS3, 0, 0);
    for (int c = 0; c < CHANNELS; c++) wait_packets(c, 3, 20000);
    for (int c = 0; c < CHANNELS; c++) disable_channel(c);
    wait_cycles(400);
    apb_read(REG_EGRESS, data);
    check(data == 32'd20, $sformatf("EGRESS %h with every channel stopped", data));
    for (int c = 0; c < CHANNELS; c++) begin
      expect_counter(c, TX_PACKETS, egress_packets[c], "TX_PACKETS after the clocks stopped");
      expect_counter(c, TX_DROPS, egress_drops[c], "TX_DROPS after the clocks stopped");
    end
    wait_cycles(400);
    group_end("gating counts across stopped clocks");

    // core reset with every channel running
    group_start();
    for (int c = 0; c < CHANNELS; c++) enable_channel(c, c % 2, 4, 8, c % 2 ? SOURCE_E3 : SOURCE_DS3, 0, 0);
    wait_cycles(2000);
    reset_all();
    for (int c = 0; c < CHANNELS; c++) begin
      apb_read(channel_reg(c, CTRL), data);
      check(data == CTRL_RESET, $sformatf("channel %0d CTRL %h after a core reset in traffic", c, data));
      apb_read(channel_reg(c, STATUS), data);
      check(data == 0, $sformatf("channel %0d STATUS %h after a core reset in traffic", c, data));
      expect_counter(c, TX_PACKETS, 0, "TX_PACKETS after a core reset in traffic");
    end
    wait_cycles(400);
    group_end("gating core reset with every channel running");
  endtask

  // MAIN
  // Each clock runs in a block of its own: Verilator 5.046 stopped with an internal error
  // (V3Localize) on two forked loops here when the bench drove one of the final netlists.
  bit clocks_ready = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    apb_period_ns = 2.0 * period_ns;
    clocks_ready = 1;
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_ready);
    #(apb_period_ns * 0.16);
    forever begin
      #(apb_period_ns / 2.0);
      clk_apb = ~clk_apb;
    end
  end

  // Each test runs in its own process, which keeps every generated coroutine small.
  bit test_done = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    reset_all();
    ready_mode = 1;

    // every channel is asked for bits, enabled or not
    for (int c = 0; c < CHANNELS; c++) line_requests(c, 1, c % 2 ? LINE_RATE_DS3 : 0);
    case (test_name)
      "workload": test_number = 0;
      "burst": test_number = 1;
      "e3": test_number = 2;
      "mixed": test_number = 3;
      "reframe": test_number = 4;
      "sequence": test_number = 5;
      "window": test_number = 6;
      "resets": test_number = 7;
      "registers": test_number = 8;
      "disable": test_number = 9;
      "fill": test_number = 10;
      "gating": test_number = 11;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1;
      end
    endcase
    wait (test_done == 1);
    wait_cycles(10);
    if (monitor_errors == 0) $display("CHECK monitors (latency, streams, resets): pass");
    else $display("CHECK monitors (latency, streams, resets): FAIL (%0d)", monitor_errors);
    for (int c = 0; c < CHANNELS; c++)
      if (candidates_locked[c] != 0) begin
        string list;
        list = "";
        for (int k = 0; k < 85; k++) if (candidates_locked[c][k]) list = {list, $sformatf(" %0d", k)};
        $display("NOTE channel %0d DS3 candidates that locked:%s", c, list);
      end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    wait (test_number == 0);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (test_number == 1);
    test_burst();
    test_done = 1;
  end

  initial begin
    wait (test_number == 2);
    test_traffic(0);
    test_done = 1;
  end

  initial begin
    wait (test_number == 3);
    test_traffic(1);
    test_done = 1;
  end

  initial begin
    wait (test_number == 4);
    test_reframe();
    test_done = 1;
  end

  initial begin
    wait (test_number == 5);
    test_sequence();
    test_done = 1;
  end

  initial begin
    wait (test_number == 6);
    test_window();
    test_done = 1;
  end

  initial begin
    wait (test_number == 7);
    test_resets();
    test_done = 1;
  end

  initial begin
    wait (test_number == 8);
    test_registers();
    test_done = 1;
  end

  initial begin
    wait (test_number == 9);
    test_disable();
    test_done = 1;
  end

  initial begin
    wait (test_number == 10);
    test_fill();
    test_done = 1;
  end

  initial begin
    wait (test_number == 11);
    test_gating();
    test_done = 1;
  end

  // WATCHDOG
  initial begin
    #1;
    #(period_ns * 700000.0);
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
