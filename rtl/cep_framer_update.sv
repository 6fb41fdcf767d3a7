// Next search state of the DS3 candidate whose bit is on the line.
module cep_framer_update (
  input  logic [8:0] state,        // {history, level, pos}
  input  logic       line_bit,
  output logic [8:0] next_state,
  output logic       lock          // this bit is the M3 bit of a confirmed M-frame
);

  // The F-bit count and the subframe share one 4-bit level, because a subframe is only
  // kept while the count is saturated: 0 to 7 count F-bits, 8 is a full count with no
  // subframe, 9 to 15 name subframes 0 to 6. The M-frame count needs no flop: it reaches 2
  // exactly when a kept subframe advances to 6 on a correct M3 bit, which is the lock,
  // and every candidate restarts at a lock.
  logic [2:0] pos;
  logic [3:0] level;
  logic [1:0] history;
  logic [2:0] pos_next;
  logic [3:0] level_next;
  logic [1:0] history_next;

  logic       f_place;
  logic       f_correct;
  logic       frame_place;
  logic       full_count;
  logic [2:0] subframe;
  logic [2:0] subframe_next;
  logic       m_wrong;
  logic       m_pattern;

  assign {history, level, pos} = state;

  // OVERHEAD PLACE
  assign f_place = pos[0];
  assign f_correct = (line_bit == !(pos[2] ^ pos[1]));
  assign frame_place = (pos == 3'd0);
  assign full_count = level[3];
  assign subframe = level[2:0];

  // SUBFRAME TRACKING
  assign subframe_next = (subframe == 3'd7) ? 3'd1 : subframe + 3'd1;
  assign m_wrong = (subframe_next[2] && subframe_next != 3'd4) && (line_bit != (subframe_next == 3'd6));
  assign m_pattern = ({history, line_bit} == 3'b010);

  always_comb begin
    pos_next = pos + 3'd1;
    level_next = level;
    history_next = history;
    if (f_place) begin
      if (!f_correct) begin
        pos_next = pos;
        level_next = '0;
      end else if (!full_count) begin
        level_next = level + 4'd1;
      end
    end else if (frame_place) begin
      history_next = {history[0], line_bit};
      if (full_count) begin
        if (subframe == 3'd0) begin
          level_next = m_pattern ? 4'd15 : 4'd8;
        end else if (m_wrong) begin
          level_next = 4'd8;
        end else begin
          level_next = {1'b1, subframe_next};
        end
      end
    end
  end

  assign next_state = {history_next, level_next, pos_next};

  // LOCK
  assign lock = frame_place && full_count && (subframe == 3'd6) && !line_bit;

endmodule
