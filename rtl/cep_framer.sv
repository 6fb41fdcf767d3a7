// DS3 C-bit parity framer: parallel phase search, lock, in-frame monitor and P-bit check.
module cep_framer #(parameter int FRAMER_CANDIDATES = 85) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic take,            // a DS3 bit is on line_bit this cycle
  input  logic line_bit,
  output logic mark,            // the bit one stage behind the line register is the marked M3 bit
  output logic marked_in_frame, // in frame at that bit
  output logic in_frame,
  output logic remote_defect,
  output logic lof,
  output logic lock,
  output logic pbit_error
);

  localparam int PHASES = 85;
  localparam int ROTATION_BITS = 19040;

  logic        in_frame_q;
  logic        search;
  logic        restart;
  logic        oof_now;
  logic        rotate_now;
  logic        lock_q;
  logic [PHASES-1:0] ring;
  logic [PHASES-1:0] ring_next;

  // SEARCH
  assign search = take && !in_frame_q;
  assign mark = lock_q && !in_frame_q;
  assign restart = clear || mark || rotate_now;

  // CANDIDATES
  logic [8:0] candidate_state [FRAMER_CANDIDATES];
  logic [8:0] selected_state;
  logic [8:0] update_state;
  logic [8:0] next_state;
  logic       update_lock;

  for (genvar k = 0; k < FRAMER_CANDIDATES; k++) begin : g_candidate
    cep_framer_candidate u_candidate (
      .clk            (clk),
      .rst_n          (rst_n),
      .select         (ring[k]),
      .update         (search),
      .restart        (restart),
      .next_state     (next_state),
      .selected_state (candidate_state[k])
    );
  end

  always_comb begin
    selected_state = '0;
    for (int k = 0; k < FRAMER_CANDIDATES; k++) begin
      selected_state = selected_state | candidate_state[k];
    end
  end

  cep_framer_update u_update (
    .state      (selected_state),
    .line_bit   (line_bit),
    .next_state (update_state),
    .lock       (update_lock)
  );

  assign next_state = restart ? '0 : update_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
    end else if (clear) begin
      lock_q <= 1'b0;
    end else if (search || lock_q) begin
      lock_q <= search && update_lock;
    end
  end

  // PHASE RING
  if (FRAMER_CANDIDATES < PHASES) begin : g_rotation
    logic [6:0]  phase;
    logic [14:0] block_bits;
    logic [PHASES-1:0] phase_onehot;

    // phase of the bit on the line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else if (clear) begin
        phase <= '0;
      end else if (take) begin
        phase <= (phase == 7'(PHASES - 1)) ? '0 : phase + 7'd1;
      end
    end

    // bits since the block of phases was started
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        block_bits <= '0;
      end else if (clear || in_frame_q || mark || rotate_now) begin
        block_bits <= '0;
      end else if (search) begin
        block_bits <= block_bits + 15'd1;
      end
    end

    assign rotate_now = search && (block_bits == 15'(ROTATION_BITS - 1));

    // At a loss of frame base returns to 0, so the ring points at the true phase of the next bit.
    always_comb begin
      for (int j = 0; j < PHASES; j++) begin
        phase_onehot[j] = (phase == 7'((j + PHASES - 1) % PHASES));
      end
    end

    always_comb begin
      for (int j = 0; j < PHASES; j++) begin
        if (oof_now) begin
          ring_next[j] = phase_onehot[j];
        end else if (rotate_now) begin
          ring_next[j] = ring[(j + FRAMER_CANDIDATES - 1) % PHASES];
        end else begin
          ring_next[j] = ring[(j + PHASES - 1) % PHASES];
        end
      end
    end
  end else begin : g_full
    assign rotate_now = 1'b0;
    assign ring_next = {ring[PHASES-2:0], ring[PHASES-1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= PHASES'(1);
    end else if (clear) begin
      ring <= PHASES'(1);
    end else if (take) begin
      ring <= ring_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      assert (ring != 0 && (ring & (ring - 1)) == 0);
    end
  end

  // FRAME POSITION
  // Loaded at the mark with the place of the next line bit, which is one or two bits past M3.
  logic [6:0] bit_count;
  logic [2:0] block;
  logic [2:0] subframe;
  logic       monitor;

  assign monitor = take && in_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      block <= '0;
      subframe <= '0;
    end else if (clear) begin
      bit_count <= '0;
      block <= '0;
      subframe <= '0;
    end else if (mark) begin
      bit_count <= take ? 7'd2 : 7'd1;
      block <= '0;
      subframe <= 3'd6;
    end else if (monitor) begin
      if (bit_count == 7'(PHASES - 1)) begin
        bit_count <= '0;
        if (block == 3'd7) begin
          block <= '0;
          subframe <= (subframe == 3'd6) ? '0 : subframe + 3'd1;
        end else begin
          block <= block + 3'd1;
        end
      end else begin
        bit_count <= bit_count + 7'd1;
      end
    end
  end

  // OVERHEAD CHECKS
  logic       overhead;
  logic       subframe_start;
  logic       f_place;
  logic       f_wrong;
  logic       m_place;
  logic       m_wrong;
  logic [6:0] f_history;     // previous seven F-bits, 1 when wrong
  logic [2:0] m_history;     // previous three M-frames, 1 when an M-bit was wrong
  logic       m_current;
  logic [2:0] f_errors;
  logic       f_loss;
  logic       m_loss;

  assign overhead = (bit_count == 7'd0);
  assign subframe_start = overhead && (block == 3'd0);
  assign f_place = overhead && block[0];
  assign f_wrong = f_place && (line_bit != !(block[2] ^ block[1]));
  assign m_place = subframe_start && subframe[2] && (subframe != 3'd7);
  assign m_wrong = m_place && (line_bit != (subframe == 3'd5));

  always_comb begin
    f_errors = '0;
    for (int i = 0; i < 7; i++) begin
      f_errors = f_errors + 3'(f_history[i]);
    end
  end

  assign f_loss = f_wrong && (f_errors >= 3'd2);
  assign m_loss = m_wrong && (m_history != 3'd0);
  assign oof_now = monitor && (f_loss || m_loss);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_history <= '0;
      m_history <= '0;
      m_current <= 1'b0;
    end else if (clear || mark) begin
      f_history <= '0;
      m_history <= '0;
      m_current <= 1'b0;
    end else if (monitor) begin
      if (f_place) begin
        f_history <= {f_history[5:0], f_wrong};
      end
      if (subframe_start && subframe == 3'd0) begin
        m_history <= {m_history[1:0], m_current};
        m_current <= 1'b0;
      end else if (m_wrong) begin
        m_current <= 1'b1;
      end
    end
  end

  // IN FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
    end else if (clear) begin
      in_frame_q <= 1'b0;
    end else if (mark) begin
      in_frame_q <= 1'b1;
    end else if (oof_now) begin
      in_frame_q <= 1'b0;
    end
  end

  assign marked_in_frame = in_frame_q || mark;
  assign in_frame = in_frame_q;

  // X-BITS
  logic x1;
  logic remote_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= 1'b0;
      remote_q <= 1'b0;
    end else if (clear || oof_now) begin
      x1 <= 1'b0;
      remote_q <= 1'b0;
    end else if (monitor && subframe_start) begin
      if (subframe == 3'd0) begin
        x1 <= line_bit;
      end
      if (subframe == 3'd1) begin
        remote_q <= !x1 && !line_bit;
      end
    end
  end

  assign remote_defect = remote_q;

  // P-BITS
  // The sum of an M-frame is checked only when the whole M-frame was seen in frame.
  logic parity;
  logic parity_full;
  logic expected;
  logic expected_valid;
  logic p1_wrong;
  logic p_error;

  assign p_error = monitor && subframe_start && (subframe == 3'd3) && expected_valid
                && (p1_wrong || line_bit != expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      parity_full <= 1'b0;
      expected <= 1'b0;
      expected_valid <= 1'b0;
      p1_wrong <= 1'b0;
    end else if (clear || mark) begin
      parity <= 1'b0;
      parity_full <= 1'b0;
      expected <= 1'b0;
      expected_valid <= 1'b0;
      p1_wrong <= 1'b0;
    end else if (monitor) begin
      if (!overhead) begin
        parity <= parity ^ line_bit;
      end else if (subframe_start && subframe == 3'd0) begin
        parity <= 1'b0;
        parity_full <= 1'b1;
        expected <= parity;
        expected_valid <= parity_full;
      end else if (subframe_start && subframe == 3'd2) begin
        p1_wrong <= (line_bit != expected);
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lof <= 1'b0;
      lock <= 1'b0;
      pbit_error <= 1'b0;
    end else begin
      lof <= oof_now;
      lock <= mark;
      pbit_error <= p_error;
    end
  end

endmodule
