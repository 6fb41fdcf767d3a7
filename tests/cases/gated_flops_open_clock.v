module cirque_cep (clk_core,
    rst_core_n,
    enable,
    data_in,
    data_out);
 input clk_core;
 input rst_core_n;
 input enable;
 input [3:0] data_in;
 output [3:0] data_out;

 wire clk_trunk;
 wire clk_gated;
 wire tie_low;

 sg13g2_buf_8 clkbuf_0 (.A(clk_core),
    .X(clk_trunk));
 sg13g2_tielo tie_0 (.L_LO(tie_low));
 sg13g2_slgcp_1 gate_0 (.GATE(enable),
    .SCE(tie_low),
    .GCLK(clk_gated));
 sg13g2_sdfrbpq_1 \data_q[0]$_DFF_  (.CLK(clk_gated),
    .D(data_in[0]),
    .Q(data_out[0]),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \data_q[1]$_DFF_  (.CLK(clk_gated),
    .D(data_in[1]),
    .Q(data_out[1]),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \data_q[2]$_DFF_  (.CLK(clk_gated),
    .D(data_in[2]),
    .Q(data_out[2]),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 \data_q[3]$_DFF_  (.CLK(clk_gated),
    .D(data_in[3]),
    .Q(data_out[3]),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .SCE(tie_low));
endmodule
