// Search state of one DS3 bit phase, updated only in the cycle its bit arrives.
module cep_framer_candidate (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       select,          // the next bit belongs to this phase
  input  logic       update,          // a search bit is taken this cycle
  input  logic       restart,         // load the start state into every candidate
  input  logic [8:0] next_state,
  output logic [8:0] selected_state   // zero unless selected
);

  logic [8:0] state;
  logic       load;

  // STATE
  assign load = restart || (select && update);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= next_state;
    end
  end

  // READ PORT
  assign selected_state = select ? state : '0;

endmodule
