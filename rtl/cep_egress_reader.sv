// Egress reader: completion queue, buffer reads and the pkt_tx output stage.
module cep_egress_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        queue_push,
  input  logic [4:0]  queue_slot,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        release_valid,
  output logic [4:0]  release_slot,
  output logic        pkt_tx_valid,
  input  logic        pkt_tx_ready,
  output logic [31:0] pkt_tx_data,
  output logic        pkt_tx_sop,
  output logic        pkt_tx_eop,
  output logic [2:0]  pkt_tx_nbytes,
  output logic [2:0]  pkt_tx_chan,
  output logic [4:0]  queued_packets,
  output logic        busy             // a packet queued, in the read pipeline or on the port
);

  localparam int SLOTS = 20;
  localparam int SLOT_WORDS = 25;
  localparam int FIFO_DEPTH = 3;

  localparam logic [1:0] MIDDLE = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] END_FULL = 2'd2;
  localparam logic [1:0] END_SHORT = 2'd3;

  // COMPLETION QUEUE
  logic [4:0] entry [SLOTS];
  logic [4:0] queue_write;
  logic [4:0] queue_read;
  logic       write_lap;
  logic       read_lap;
  logic       queue_empty;
  logic       queue_pop;
  logic [4:0] head_slot;

  assign queue_empty = (queue_write == queue_read) & (write_lap == read_lap);
  assign head_slot = entry[queue_read];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (queue_push & (queue_write == 5'(i))) begin
        entry[i] <= queue_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      write_lap <= 1'b0;
    end else if (queue_push) begin
      queue_write <= (queue_write == 5'(SLOTS - 1)) ? 5'd0 : queue_write + 5'd1;
      write_lap <= write_lap ^ (queue_write == 5'(SLOTS - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      read_lap <= 1'b0;
    end else if (queue_pop) begin
      queue_read <= (queue_read == 5'(SLOTS - 1)) ? 5'd0 : queue_read + 5'd1;
      read_lap <= read_lap ^ (queue_read == 5'(SLOTS - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_packets <= '0;
    end else if (queue_push ^ release_valid) begin
      queued_packets <= queue_push ? queued_packets + 5'd1 : queued_packets - 5'd1;
    end
  end

  // READ ISSUE
  // The word counter is the tag of the read in the address register. Channel, mode and
  // real length come back in the control word a few cycles after its read; the mode is
  // needed only from word 22 on.
  logic       issuing;
  logic [4:0] word;
  logic [4:0] packet_slot;
  logic [1:0] credit_used;          // words read and not yet taken from the FIFO
  logic       packet_e3;
  logic       at_end;
  logic       has_credit;
  logic       issue;
  logic       fifo_pop;

  function automatic logic [8:0] slot_base(input logic [4:0] index);
    logic [8:0] base;
    base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      base |= (index == 5'(s)) ? 9'(SLOT_WORDS * s) : 9'd0;
    end
    return base;
  endfunction

  assign at_end = word == (packet_e3 ? 5'd24 : 5'd22);
  assign has_credit = (credit_used != 2'(FIFO_DEPTH)) | fifo_pop;
  assign queue_pop = (~issuing | at_end) & ~queue_empty & has_credit;
  assign issue = queue_pop | (issuing & ~at_end & has_credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (queue_pop) begin
      issuing <= 1'b1;
    end else if (at_end) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (issue) begin
      word <= queue_pop ? 5'd0 : word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      packet_slot <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= queue_pop ? slot_base(head_slot) : read_address + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (issue | read_enable) begin
      read_enable <= issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used <= '0;
    end else if (issue ^ fifo_pop) begin
      credit_used <= issue ? credit_used + 2'd1 : credit_used - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else if ((issuing & at_end) | release_valid) begin
      release_valid <= issuing & at_end;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing & at_end) begin
      release_slot <= packet_slot;
    end
  end

  // READ PIPELINE
  // The FIFO entries capture the macro output directly. Three entries cover the three cycles
  // from the issue to the pop, so the reads run at one word per cycle.
  logic        macro_valid;
  logic [4:0]  macro_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else if (read_enable | macro_valid) begin
      macro_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      macro_word <= word;
    end
  end

  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [4:0]  fifo_word [FIFO_DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_level;
  logic        fifo_empty;
  logic [31:0] head_data;
  logic [4:0]  head_word;

  assign fifo_empty = fifo_level == 2'd0;
  assign head_data = fifo_data[fifo_read];
  assign head_word = fifo_word[fifo_read];

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (macro_valid & (fifo_write == 2'(i))) begin
        fifo_data[i] <= read_data;
        fifo_word[i] <= macro_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
    end else if (macro_valid) begin
      fifo_write <= (fifo_write == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
    end else if (fifo_pop) begin
      fifo_read <= (fifo_read == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_level <= '0;
    end else if (macro_valid ^ fifo_pop) begin
      fifo_level <= macro_valid ? fifo_level + 2'd1 : fifo_level - 2'd1;
    end
  end

  // PACKET FIELDS
  // Taken from bits 10:0 of the control word as it leaves the FIFO: mode and real payload bytes.
  logic       head_start;
  logic [4:0] real_words;           // payload words with at least one real byte
  logic [1:0] real_tail;            // real bytes of the last of them, 0 for four

  assign head_start = head_word == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_e3 <= 1'b0;
      real_words <= '0;
      real_tail <= '0;
    end else if (fifo_pop & head_start) begin
      packet_e3 <= head_data[7];
      real_words <= head_data[6:2] + {4'd0, |head_data[1:0]};
      real_tail <= head_data[1:0];
    end
  end

  // PADDING
  logic [31:0] padded_data;
  logic [1:0]  head_kind;
  logic        head_end;

  assign head_end = head_word == (packet_e3 ? 5'd24 : 5'd22);
  assign head_kind = head_start ? START : (head_end ? (packet_e3 ? END_FULL : END_SHORT) : MIDDLE);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic real_byte;
      real_byte = head_start | (head_word < real_words)
                  | ((head_word == real_words) & ((real_tail == 2'd0) | (2'(j) < real_tail)));
      padded_data[31 - 8*j -: 8] = real_byte ? head_data[31 - 8*j -: 8] : 8'hFF;
    end
  end

  logic [33:0] fifo_head;

  assign fifo_head = {head_kind, padded_data};

  // OUTPUT STAGE
  // A skid register sits beside the port flops. pkt_tx_ready drives only the load enables of
  // these two banks; the FIFO sees the skid state, a flop, so no deeper logic hangs on the pin.
  logic        skid_valid;
  logic [33:0] skid_entry;
  logic        output_load;
  logic [33:0] next_entry;
  logic        next_start;

  assign fifo_pop = ~fifo_empty & ~skid_valid;
  assign output_load = ~pkt_tx_valid | pkt_tx_ready;
  assign next_entry = skid_valid ? skid_entry : fifo_head;
  assign next_start = next_entry[33:32] == START;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_tx_valid <= 1'b0;
    end else if (output_load) begin
      pkt_tx_valid <= skid_valid | fifo_pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~output_load & fifo_pop) begin
      skid_entry <= fifo_head;
    end
  end

  // bits 10:0 of the control word leave as 0
  always_ff @(posedge clk) begin
    if (output_load & (skid_valid | fifo_pop)) begin
      pkt_tx_data <= {next_entry[31:11], next_start ? 11'd0 : next_entry[10:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_tx_sop <= 1'b0;
      pkt_tx_eop <= 1'b0;
      pkt_tx_nbytes <= 3'd4;
    end else if (output_load & (skid_valid | fifo_pop)) begin
      pkt_tx_sop <= next_start;
      pkt_tx_eop <= next_entry[33];
      pkt_tx_nbytes <= (next_entry[33:32] == END_SHORT) ? 3'd1 : 3'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_tx_chan <= '0;
    end else if (output_load & (skid_valid | fifo_pop) & next_start) begin
      pkt_tx_chan <= next_entry[10:8];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push & !queue_empty & (queue_write == queue_read)));
  assert property (@(posedge clk) disable iff (!rst_n) !(macro_valid & (fifo_level == 2'(FIFO_DEPTH)) & !fifo_pop));

  assign busy = (queued_packets != 5'd0) | (credit_used != 2'd0) | read_enable | macro_valid
              | (fifo_level != 2'd0) | skid_valid | pkt_tx_valid | release_valid;

endmodule
