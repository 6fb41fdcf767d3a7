module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  // An always_latch here stops Verilator 5.046 with an internal error once the netlist is traced
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_dllrq_1 (
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B,
  output wire Q
);

  logic state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign Q = state;

endmodule
