// Transmit byte FIFO and bit answer of one line, on the ungated core clock.
module cep_serializer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       active,
  input  logic       pb_valid,
  input  logic [7:0] pb_data,
  output logic       pb_credit,
  input  logic       line_tx_req,
  output logic       line_tx_data,
  output logic       line_tx_valid,
  output logic       underrun
);

  // CONTROL REGISTER
  // Taken on arrival from the channel sequencer across the die, like every other unit's copy.
  logic active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active;
    end
  end

  localparam int DEPTH = 4;

  // REQUEST PIPELINE
  logic request;
  logic answer_valid;
  logic answer_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      answer_valid <= 1'b0;
      line_tx_valid <= 1'b0;
      line_tx_data <= 1'b0;
    end else begin
      request <= line_tx_req;
      answer_valid <= request;
      line_tx_valid <= answer_valid;
      line_tx_data <= answer_valid && answer_bit;
    end
  end

  // FIFO
  // The read position counts bits, so its top two bits name the byte. Both positions carry
  // one extra bit to tell a full FIFO from an empty one.
  logic [7:0] fifo_byte [DEPTH];
  logic [2:0] write_position;
  logic [5:0] read_position;
  logic       empty;
  logic       full;
  logic       push;
  logic       take;
  logic       primed;

  assign empty = (write_position == read_position[5:3]);
  assign full = (write_position == {!read_position[5], read_position[4:3]});
  assign push = active_q && pb_valid;
  assign take = request && active_q && !empty;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && (write_position[1:0] == i)) begin
        fifo_byte[i] <= pb_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      read_position <= '0;
    end else if (!active_q) begin
      if (!empty || read_position[2:0] != 3'd0) begin
        write_position <= '0;
        read_position <= '0;
      end
    end else if (push || take) begin
      write_position <= write_position + 3'(push);
      read_position <= read_position + 6'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      answer_bit <= !take || fifo_byte[read_position[4:3]][3'd7 - read_position[2:0]];
    end
  end

  // CREDIT AND UNDERRUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (!active_q) begin
      primed <= 1'b0;
    end else if (push) begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_credit <= 1'b0;
      underrun <= 1'b0;
    end else if (take || pb_credit || request || underrun) begin
      pb_credit <= take && (read_position[2:0] == 3'd7);
      underrun <= request && active_q && primed && empty;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (active_q) begin
      assert (!(push && full && !(take && read_position[2:0] == 3'd7)));
    end
  end

endmodule
