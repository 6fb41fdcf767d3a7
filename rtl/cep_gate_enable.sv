// Enable of a shared unit's level-1 clock gate, held for some cycles after the unit's last activity.
module cep_gate_enable #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic activity,
  output logic enable
);

  logic [3:0] hold;

  // HOLD
  // The hold lets event pulses and handshakes that are still in flight when the activity ends
  // reach their registers before the clock stops. The clock also runs through a reset and for
  // the hold after it, so the unit's registers take their reset values on running clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 4'(HOLD_CYCLES);
    end else if (activity) begin
      hold <= 4'(HOLD_CYCLES);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  // ENABLE FLOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= activity | (hold != 4'd0);
    end
  end

endmodule
