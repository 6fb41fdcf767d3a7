// Stand-in for cirque_cep that answers register reads and leaves pkt_rx_ready undriven.
module cirque_cep (
  input         clk_core,
  input         clk_apb,
  input         rst_core_n,
  input         rst_apb_n,
  input  [7:0]  line_rx_data,
  input  [7:0]  line_rx_valid,
  input  [7:0]  line_tx_req,
  output [7:0]  line_tx_data,
  output [7:0]  line_tx_valid,
  output [79:0] fill_level,
  output        pkt_tx_valid,
  input         pkt_tx_ready,
  output [31:0] pkt_tx_data,
  output        pkt_tx_sop,
  output        pkt_tx_eop,
  output [2:0]  pkt_tx_nbytes,
  output [2:0]  pkt_tx_chan,
  input         pkt_rx_valid,
  output        pkt_rx_ready,
  input  [31:0] pkt_rx_data,
  input         pkt_rx_sop,
  input         pkt_rx_eop,
  input  [2:0]  pkt_rx_nbytes,
  input  [2:0]  pkt_rx_chan,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  assign line_tx_data = 8'h00;
  assign line_tx_valid = 8'h00;
  assign fill_level = 80'd0;
  assign pkt_tx_valid = 1'b0;
  assign pkt_tx_data = 32'd0;
  assign pkt_tx_sop = 1'b0;
  assign pkt_tx_eop = 1'b0;
  assign pkt_tx_nbytes = 3'd4;
  assign pkt_tx_chan = 3'd0;
  assign scan_out = 8'h00;

  assign apb_pready = apb_psel & apb_penable;
  assign apb_pslverr = 1'b0;
  assign apb_prdata = (apb_paddr == 12'h000) ? 32'h4345_5001 :
                      (apb_paddr == 12'h004) ? 32'h0000_0014 :
                      (apb_paddr == 12'h100) ? 32'h0008_0400 : 32'd0;

endmodule
