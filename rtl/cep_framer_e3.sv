// G.751 E3 framer: alignment word search, confirmation, loss and quarter-frame mark.
module cep_framer_e3 (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic take,            // an E3 bit is on line_bit this cycle
  input  logic line_bit,
  output logic mark,            // registered with the bit, one stage behind the line register
  output logic marked_in_frame, // in frame and past the mark, state after that bit
  output logic in_frame,
  output logic remote_defect,
  output logic lof,
  output logic lock
);

  localparam int FRAME_BITS = 1536;
  localparam logic [9:0] ALIGNMENT = 10'b1111010000;
  localparam logic [10:0] CHECK_PLACE = 11'd9;     // last alignment bit
  localparam logic [10:0] ALARM_PLACE = 11'd10;    // bit 11, A
  localparam logic [10:0] MARK_PLACE = 11'd768;    // first bit of quarter-frame 2

  logic [8:0]  history;
  logic [10:0] place;          // frame place of the bit on the line
  logic [1:0]  confirmed;      // alignment words found so far while out of frame
  logic [1:0]  misses;         // wrong alignment words in a row while in frame
  logic        mark_pending;
  logic        in_frame_q;
  logic        match;
  logic        check;
  logic        found;
  logic        lost;

  // ALIGNMENT WORD
  assign match = ({history, line_bit} == ALIGNMENT);
  assign check = (place == CHECK_PLACE);
  assign found = !in_frame_q && check && match && (confirmed == 2'd2);
  assign lost = in_frame_q && check && !match && (misses == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (clear) begin
      history <= '0;
    end else if (take) begin
      history <= {history[7:0], line_bit};
    end
  end

  // SEARCH AND CONFIRMATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= '0;
      confirmed <= '0;
    end else if (clear) begin
      place <= '0;
      confirmed <= '0;
    end else if (take) begin
      if (!in_frame_q && confirmed == 2'd0) begin
        if (match) begin
          place <= CHECK_PLACE + 11'd1;
          confirmed <= 2'd1;
        end
      end else begin
        place <= (place == 11'(FRAME_BITS - 1)) ? '0 : place + 11'd1;
        if (!in_frame_q && check) begin
          confirmed <= (match && confirmed == 2'd1) ? 2'd2 : 2'd0;
        end
        if (found || lost) begin
          confirmed <= 2'd0;
        end
      end
    end
  end

  // IN FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      misses <= '0;
      mark_pending <= 1'b0;
      remote_defect <= 1'b0;
    end else if (clear) begin
      in_frame_q <= 1'b0;
      misses <= '0;
      mark_pending <= 1'b0;
      remote_defect <= 1'b0;
    end else if (take) begin
      if (found) begin
        in_frame_q <= 1'b1;
        misses <= '0;
        mark_pending <= 1'b1;
      end else if (lost) begin
        in_frame_q <= 1'b0;
        mark_pending <= 1'b0;
        remote_defect <= 1'b0;
      end else if (in_frame_q) begin
        if (check) begin
          misses <= match ? '0 : misses + 2'd1;
        end
        if (place == ALARM_PLACE) begin
          remote_defect <= line_bit;
        end
        if (place == MARK_PLACE) begin
          mark_pending <= 1'b0;
        end
      end
    end
  end

  // Packets count as in frame only from the mark, so that no packet with L clear opens
  // between the confirmation and the quarter-frame boundary.
  assign marked_in_frame = in_frame_q && !mark_pending;
  assign in_frame = in_frame_q;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= 1'b0;
      lof <= 1'b0;
      lock <= 1'b0;
    end else begin
      mark <= take && in_frame_q && mark_pending && (place == MARK_PLACE);
      lof <= take && lost;
      lock <= take && found;
    end
  end

endmodule
