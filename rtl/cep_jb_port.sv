// Memory port of one jitter-buffer channel: address, enable and read timing.
module cep_jb_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       mode,
  input  logic       write_request,
  input  logic [3:0] write_word,
  input  logic       write_keep,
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
  // one cycle, which the reader covers by reading ahead. Words past the slot's length are
  // dropped so that a long packet never reaches the next slot.
  logic write_issue;

  assign write_issue = write_request && write_keep && (write_word < (mode ? 4'd12 : 4'd11));
  assign read_grant = read_request && !write_issue;

  // ADDRESS
  // Words 0 to 7 of every slot fill the bottom of the memory, eight to a slot. The remaining
  // words follow in blocks of their own, so no address needs a multiply by the slot length:
  // DS3 words 8 and 9 from 744 and word 10 from 930, E3 words 8 to 11 from 680.
  logic [6:0] slot;
  logic [3:0] word;
  logic [8:0] tail_index;
  logic [9:0] tail_base;
  logic [9:0] address;

  assign slot = write_issue ? write_slot : read_slot;
  assign word = write_issue ? write_word : read_word;

  always_comb begin
    if (mode) begin
      tail_index = {slot, word[1:0]};
      tail_base = 10'd680;
    end else if (!word[1]) begin
      tail_index = {1'b0, slot, word[0]};
      tail_base = 10'd744;
    end else begin
      tail_index = {2'b00, slot};
      tail_base = 10'd930;
    end
  end

  assign address = word[3] ? tail_base + {1'b0, tail_index} : {slot, word[2:0]};

  // MEMORY INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else if (clear) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else if (write_issue || read_request || memory_enable) begin
      memory_enable <= write_issue || read_request;
      memory_write <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue || read_request) begin
      memory_address <= address;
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

endmodule
