// Cuts the framed bit stream into DS3 subframe or E3 half-frame packets on the byte link.
module cep_packetizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        mode,
  input  logic        bit_valid,
  input  logic        line_bit,
  input  logic        mark,          // this bit opens a new in-frame packet
  input  logic        bit_in_frame,  // framer in frame at this bit
  input  logic        remote,
  output logic        pz_valid,
  output logic [7:0]  pz_data,
  output logic        pz_first,
  output logic        pz_last,
  output logic        pz_pad,
  output logic [15:0] pz_seq,
  output logic        pz_lflag,
  output logic        pz_rflag,
  output logic [2:0]  pz_offset
);

  logic [2:0]  bit_index;
  logic [6:0]  byte_index;
  logic [7:0]  assembly;       // bits so far at the top, ones below
  logic [6:0]  last_byte;
  logic [2:0]  mark_offset;
  logic        boundary;
  logic        pad;
  logic        byte_done;
  logic        packet_done;
  logic        loss;

  // PACKET SHAPE
  assign last_byte = mode ? 7'd95 : 7'd84;
  assign mark_offset = mode ? 3'd2 : 3'd6;
  assign boundary = (bit_index == 3'd0) && (byte_index == 7'd0);
  assign pad = bit_valid && mark && !boundary;
  assign byte_done = bit_valid && !pad && (bit_index == 3'd7);
  assign packet_done = byte_done && (byte_index == last_byte);

  // BIT SLICING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_index <= '0;
      byte_index <= '0;
      assembly <= '1;
    end else if (clear) begin
      bit_index <= '0;
      byte_index <= '0;
      assembly <= '1;
    end else if (pad) begin
      bit_index <= 3'd1;
      byte_index <= '0;
      assembly <= {line_bit, 7'h7f};
    end else if (byte_done) begin
      bit_index <= '0;
      byte_index <= packet_done ? '0 : byte_index + 7'd1;
      assembly <= '1;
    end else if (bit_valid) begin
      bit_index <= bit_index + 3'd1;
      assembly[3'd7 - bit_index] <= line_bit;
    end
  end

  // LOSS FLAG
  // In frame starts only at a mark, which opens a new packet. A packet that starts out of frame
  // therefore also ends out of frame, and the packet closed by a mark always carries L.
  assign loss = pad || !bit_in_frame;

  // BYTE LINK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pz_valid <= 1'b0;
      pz_first <= 1'b0;
      pz_last <= 1'b0;
      pz_pad <= 1'b0;
    end else if (clear) begin
      pz_valid <= 1'b0;
      pz_first <= 1'b0;
      pz_last <= 1'b0;
      pz_pad <= 1'b0;
    end else if (pad || byte_done || pz_valid) begin
      pz_valid <= pad || byte_done;
      pz_first <= (pad || byte_done) && (byte_index == 7'd0);
      pz_last <= pad || packet_done;
      pz_pad <= pad;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pz_data <= '0;
      pz_lflag <= 1'b0;
      pz_rflag <= 1'b0;
    end else if (clear) begin
      pz_data <= '0;
      pz_lflag <= 1'b0;
      pz_rflag <= 1'b0;
    end else if (pad || byte_done) begin
      pz_data <= pad ? assembly : {assembly[7:1], line_bit};
      pz_lflag <= loss;
      pz_rflag <= !loss && remote;
    end
  end

  // CONTROL FIELDS
  // They step after the cycle that shows pz_last, so the link sees the closing packet's values.
  // A mark on a boundary sets the offset directly and wins over that step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pz_seq <= '0;
      pz_offset <= '0;
    end else if (clear) begin
      pz_seq <= '0;
      pz_offset <= '0;
    end else begin
      if (pz_valid && pz_last) begin
        pz_seq <= pz_seq + 16'd1;
      end
      if (bit_valid && mark && boundary) begin
        pz_offset <= mark_offset;
      end else if (pz_valid && pz_last) begin
        if (pz_pad) begin
          pz_offset <= mark_offset;
        end else if (mode) begin
          pz_offset <= {1'b0, ~pz_offset[1], 1'b0};
        end else begin
          pz_offset <= (pz_offset == 3'd6) ? '0 : pz_offset + 3'd1;
        end
      end
    end
  end

endmodule
