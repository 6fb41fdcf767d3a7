// Regional copy of the synchronized core reset, released one clock after its source.
module cep_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic release_q;

  // One copy per region by design, so synthesis must not merge the copies into one flop.
  (* keep *)
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  // test mode holds the reset off so that scan controls every flop
  assign rst_out_n = release_q | scan_mode;

endmodule
