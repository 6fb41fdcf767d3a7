// Reset synchronizer with asynchronous assertion, two-flop release and a scan bypass.
module cep_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // test mode holds the reset off so that scan controls every flop
  assign rst_out_n = stage2_q | scan_mode;

endmodule
