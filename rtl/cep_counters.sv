// Event counters of all channels around one shared incrementer.
module cep_counters #(
  parameter int CHANNELS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [10*CHANNELS-1:0]   event_pulse,      // counter t of channel c in bit 10c+t
  input  logic                     access,           // register access this cycle
  input  logic                     clear,            // write to the addressed counter
  input  logic [2:0]               access_channel,
  input  logic [3:0]               access_type,
  output logic [31:0]              read_data,
  output logic                     busy              // a carry or an increment in flight
);

  localparam int TYPES = 10;

  // Low bits counted in place, per counter type. A type's low bits must not wrap twice
  // within one scan round of about 92 cycles: TX_PACKETS and TX_DROPS see at most two
  // events that close, RX_GOOD one per 23 cycles, the other receive counters one per cycle,
  // PLAY_MISSING and PBIT_ERRORS one per slot or M-frame.
  localparam int LOW_BITS [TYPES] = '{1, 1, 3, 7, 7, 7, 7, 7, 1, 1};

  function automatic logic [31:0] low_mask(input logic [3:0] counter_type);
    logic [31:0] mask;
    mask = 32'h1;
    for (int t = 0; t < TYPES; t++) begin
      if (counter_type == 4'(t)) begin
        mask = (32'h1 << LOW_BITS[t]) - 32'h1;
      end
    end
    return mask;
  endfunction

  logic [31:0]  value [8*16];
  logic [127:0] carry;
  logic [127:0] bank_load;
  logic [6:0]   load_index;
  logic         load_valid;
  logic [31:0]  write_data;

  logic [6:0]   pointer;
  logic [6:0]   pointer_next;
  logic [6:0]   access_index;
  logic [6:0]   select;
  logic [31:0]  selected_value;
  logic         selected_carry;
  logic         any_carry;
  logic         step;

  logic         fetch_valid;
  logic         fetch_kill;
  logic [6:0]   fetch_index;
  logic [31:0]  fetch_value;
  logic [2:1]   fetch_full;    // bytes 1 and 2 all ones
  logic [31:0]  fetch_operand;
  logic [3:0]   fetch_carry;   // carry into each byte
  logic         sum_valid;
  logic         sum_kill;
  logic [6:0]   sum_index;
  logic [31:0]  sum_value;

  // COUNTERS
  for (genvar c = 0; c < 8; c++) begin : g_channel
    for (genvar t = 0; t < 16; t++) begin : g_type
      if (c < CHANNELS && t < TYPES) begin : g_counter
        cep_counter #(
          .LOW_BITS (LOW_BITS[t])
        ) u_counter (
          .clk         (clk),
          .rst_n       (rst_n),
          .event_pulse (event_pulse[TYPES*c+t]),
          .clear       (clear && bank_load[16*c+t]),
          .carry_done  (!access && bank_load[16*c+t]),
          .write_data  (write_data),
          .value       (value[16*c+t]),
          .carry       (carry[16*c+t])
        );
      end else begin : g_none
        assign value[16*c+t] = '0;
        assign carry[16*c+t] = 1'b0;
      end
    end
  end

  // SHARED READ
  // A register access takes the mux in its own cycle and the scan waits.
  assign access_index = {access_channel, access_type};
  assign select = access ? access_index : pointer;
  // channel first, then type, as a tree of two-way selects
  logic [32:0] type_value [16];
  logic [32:0] pair_value [8];
  logic [32:0] quad_value [4];
  logic [32:0] low_types;
  logic [32:0] high_types;

  for (genvar t = 0; t < 16; t++) begin : g_type_select
    logic [32:0] level1 [4];
    logic [32:0] level2 [2];

    for (genvar c = 0; c < 4; c++) begin : g_level1
      assign level1[c] = select[4] ? {carry[16*(2*c+1)+t], value[16*(2*c+1)+t]} : {carry[16*(2*c)+t], value[16*(2*c)+t]};
    end

    assign level2[0] = select[5] ? level1[1] : level1[0];
    assign level2[1] = select[5] ? level1[3] : level1[2];
    assign type_value[t] = select[6] ? level2[1] : level2[0];
  end

  for (genvar t = 0; t < 8; t++) begin : g_pair
    assign pair_value[t] = select[0] ? type_value[2*t+1] : type_value[2*t];
  end

  for (genvar t = 0; t < 4; t++) begin : g_quad
    assign quad_value[t] = select[1] ? pair_value[2*t+1] : pair_value[2*t];
  end

  assign low_types = select[2] ? quad_value[1] : quad_value[0];
  assign high_types = select[2] ? quad_value[3] : quad_value[2];
  assign {selected_carry, selected_value} = select[3] ? high_types : low_types;

  // SCAN
  // The pointer visits every counter in turn, so a carry is written within 80 steps.
  assign any_carry = |carry;
  assign step = !access && any_carry;

  always_comb begin
    if (pointer[3:0] == 4'(TYPES - 1)) begin
      pointer_next = (pointer[6:4] == 3'(CHANNELS - 1)) ? 7'd0 : {pointer[6:4] + 3'd1, 4'd0};
    end else begin
      pointer_next = pointer + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (step) begin
      pointer <= pointer_next;
    end
  end

  // SWEEP PIPELINE
  // A counter with a carry is fetched from the shared select, incremented in the next cycle
  // and written back in the one after. Its carry flag stays set until the write, so a read in
  // between still adds it. A register access holds the whole pipeline for its cycle, and a
  // clear of a counter in flight drops that increment together with the carry.
  assign fetch_kill = clear && (fetch_index == access_index);
  assign sum_kill = clear && (sum_index == access_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (access) begin
      if (fetch_kill) begin
        fetch_valid <= 1'b0;
      end
      if (sum_kill) begin
        sum_valid <= 1'b0;
      end
    end else if (any_carry || fetch_valid || sum_valid) begin
      fetch_valid <= step && selected_carry;
      sum_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
    end else if (step && selected_carry) begin
      fetch_index <= pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (step && selected_carry) begin
      fetch_value <= selected_value;
      fetch_full <= {&selected_value[23:16], &selected_value[15:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_index <= '0;
    end else if (!access && fetch_valid) begin
      sum_index <= fetch_index;
    end
  end

  // The low bits are forced to ones so that one carry-in adds at the bottom of the high bits.
  // The byte carries come from flags taken at the fetch, which keeps the mapper from chaining
  // the increment through all 32 bits.
  assign fetch_operand = fetch_value | low_mask(fetch_index[3:0]);
  assign fetch_carry[0] = 1'b1;
  assign fetch_carry[1] = &fetch_operand[7:0];
  assign fetch_carry[2] = fetch_carry[1] && fetch_full[1];
  assign fetch_carry[3] = fetch_carry[2] && fetch_full[2];

  always_ff @(posedge clk) begin
    if (!access && fetch_valid) begin
      for (int b = 0; b < 4; b++) begin
        sum_value[8*b+:8] <= fetch_operand[8*b+:8] + 8'(fetch_carry[b]);
      end
    end
  end

  // BANK LOAD
  // One decoder serves both writers of a high bank: the clear in an access cycle, the
  // increment in any other cycle.
  assign load_index = access ? access_index : sum_index;
  assign load_valid = access ? clear : sum_valid;

  always_comb begin
    bank_load = '0;
    bank_load[load_index] = load_valid;
  end

  // load bits of unused type codes
  logic unused_bank_load;
  assign unused_bank_load = ^bank_load;

  assign write_data = access ? '0 : sum_value;

  // READ
  // A read adds a carry that is still waiting, so it returns the full count.
  logic [31:0] read_mask;
  logic [31:0] read_sum;

  assign read_mask = low_mask(access_type);
  assign read_sum = (selected_value | read_mask) + 32'(selected_carry);

  assign read_data = (read_sum & ~read_mask) | (selected_value & read_mask);

  assign busy = any_carry || fetch_valid || sum_valid;

endmodule
