// Memory port of one jitter-buffer channel: address, enable and read timing.
module cep_jb_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       mode,
  input  logic       write_request,
  input  logic [3:0] write_word,
  input  logic       write_keep,
  input  logic       write_first,
  input  logic [6:0] write_slot,
  input  logic       read_request,
  input  logic [6:0] read_slot,
  input  logic [3:0] read_word,
  output logic       read_grant,
  output logic       read_valid,
  output logic       memory_enable,
  output logic       memory_write,
  output logic [9:0] memory_address
);

  // ARBITER
  // The macro takes its write data straight from the slot-bus data register, which holds for
  // two cycles, so a write goes to the macro inputs in the cycle it arrives. A read then waits
  // one cycle, which the reader covers by reading ahead. It gives way to a dropped write too,
  // so the address select does not wait for the accept decision. Words past the slot's length
  // are dropped so that a long packet never reaches the next slot.
  logic write_issue;

  assign write_issue = write_request && write_keep && (write_word < (mode ? 4'd12 : 4'd11));
  assign read_grant = read_request && !write_request;

  // ADDRESS
  // Words 0 to 7 of every slot fill the bottom of the memory, eight to a slot. The remaining
  // words follow in blocks of their own, so no address needs a multiply by the slot length:
  // DS3 words 8 and 9 from 744 and word 10 from 930, E3 words 8 to 11 from 680.
  function automatic logic [9:0] tail_address(input logic e3, input logic [6:0] slot, input logic [1:0] word);
    logic [8:0] index;
    logic [9:0] base;
    if (e3) begin
      index = {slot, word[1:0]};
      base = 10'd680;
    end else if (!word[1]) begin
      index = {1'b0, slot, word[0]};
      base = 10'd744;
    end else begin
      index = {2'b00, slot};
      base = 10'd930;
    end
    return base + {1'b0, index};
  endfunction

  logic [9:0] read_address;
  logic [9:0] write_address;
  logic [9:0] write_tail;
  logic [9:0] pair_next;
  logic [9:1] pair_base;    // first of the two (DS3) or four (E3) paired tail words
  logic [9:0] single_base;  // DS3 word 10

  assign read_address = read_word[3] ? tail_address(mode, read_slot, read_word[1:0]) : {read_slot, read_word[2:0]};

  // The tail bases of a packet's slot are loaded at its decision, where only word 0 can be
  // written, so no write waits for the adder. Both bases are a multiple of the tail length,
  // so a word index joins them without a carry.
  assign pair_next = tail_address(mode, write_slot, 2'd0);

  // even base, so bit 0 is never stored
  logic unused_pair;
  assign unused_pair = pair_next[0];

  always_ff @(posedge clk) begin
    if (write_first) begin
      pair_base <= pair_next[9:1];
      single_base <= tail_address(1'b0, write_slot, 2'd2);
    end
  end

  always_comb begin
    if (mode) begin
      write_tail = {pair_base[9:2], write_word[1:0]};
    end else if (!write_word[1]) begin
      write_tail = {pair_base, write_word[0]};
    end else begin
      write_tail = single_base;
    end
  end

  assign write_address = (write_word[3] && !write_first) ? write_tail : {write_slot, write_word[2:0]};

  // MEMORY INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else if (clear) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else if (write_issue || read_request || memory_enable) begin
      memory_enable <= write_issue || read_grant;
      memory_write <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request || read_request) begin
      memory_address <= write_request ? write_address : read_address;
    end
  end

  // Read data is at the macro output in the cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (clear) begin
      read_valid <= 1'b0;
    end else if (memory_enable || read_valid) begin
      read_valid <= memory_enable && !memory_write;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(write_request && write_first && (write_word != 4'd0)));
    end
  end

endmodule
