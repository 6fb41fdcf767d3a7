// Event counter whose low bits count at once and whose high bits take a shared increment.
module cep_counter #(
  parameter int LOW_BITS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  input  logic        clear,
  input  logic        carry_done,
  input  logic [31:0] write_data,
  output logic [31:0] value,
  output logic        carry
);

  logic [LOW_BITS-1:0]  low;
  logic [31-LOW_BITS:0] high;
  logic                 wrap;

  // low write bits, which the counter keeps itself
  logic unused_write_data;
  assign unused_write_data = ^write_data[LOW_BITS-1:0];

  // LOW BITS
  // A clear and an event in the same cycle leave the count at 1.
  assign wrap = event_pulse && !clear && (&low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
    end else if (clear || event_pulse) begin
      low <= clear ? LOW_BITS'(event_pulse) : low + 1'b1;
    end
  end

  // HIGH BITS
  // The shared write data is zero in every register access cycle, which is when clears come.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
    end else if (clear || carry_done) begin
      high <= write_data[31:LOW_BITS];
    end
  end

  // CARRY
  // The carry stays set until the increment is written, so a read in between adds it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 1'b0;
    end else if (clear || carry_done || wrap) begin
      carry <= !clear && (wrap || !carry_done);
    end
  end

  assign value = {high, low};

  // a second wrap before the first is written would be lost
  assert property (@(posedge clk) disable iff (!rst_n) !(wrap && carry && !carry_done));

endmodule
