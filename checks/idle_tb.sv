`timescale 1ns/1ps
module idle_tb;

  localparam logic [31:0] CHIP_ID = 32'h4345_5001;
  localparam logic [31:0] CTRL_RESET = 32'h0008_0400;

  // CLOCKS AND DUT
  real core_period_ns = 10.0;
  real apb_period_ns = 20.0;
  real settle_ns;
  real window_ns;
  string dump_file;
  int errors = 0;

  logic clk_core = 0;
  logic clk_apb = 0;
  logic rst_core_n = 0;
  logic rst_apb_n = 0;
  wire [7:0] line_tx_data;
  wire [7:0] line_tx_valid;
  wire [79:0] fill_level;
  wire pkt_tx_valid;
  wire [31:0] pkt_tx_data;
  wire pkt_tx_sop;
  wire pkt_tx_eop;
  wire [2:0] pkt_tx_nbytes;
  wire [2:0] pkt_tx_chan;
  wire pkt_rx_ready;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  cirque_cep dut (
    .clk_core(clk_core), .clk_apb(clk_apb), .rst_core_n(rst_core_n), .rst_apb_n(rst_apb_n),
    .line_rx_data(8'h00), .line_rx_valid(8'h00), .line_tx_req(8'h00),
    .line_tx_data(line_tx_data), .line_tx_valid(line_tx_valid), .fill_level(fill_level),
    .pkt_tx_valid(pkt_tx_valid), .pkt_tx_ready(1'b1), .pkt_tx_data(pkt_tx_data),
    .pkt_tx_sop(pkt_tx_sop), .pkt_tx_eop(pkt_tx_eop), .pkt_tx_nbytes(pkt_tx_nbytes),
    .pkt_tx_chan(pkt_tx_chan),
    .pkt_rx_valid(1'b0), .pkt_rx_ready(pkt_rx_ready), .pkt_rx_data(32'h0),
    .pkt_rx_sop(1'b0), .pkt_rx_eop(1'b0), .pkt_rx_nbytes(3'h0), .pkt_rx_chan(3'h0),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(32'h0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // Each clock runs in a block of its own: Verilator 5.046 stopped with an internal error
  // (V3Localize) on the two forked loops with one netlist of this block and not with another.
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
  end

  always #(core_period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #(apb_period_ns * 0.37);
    forever #(apb_period_ns / 2.0) clk_apb = ~clk_apb;
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge clk_apb);
    #1;
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge clk_apb);
    #1;
    apb_penable = 1;
    waits = 0;
    do begin
      @(negedge clk_apb);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 400);
    data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("ERROR APB read of %h: pready %b pslverr %b", address, apb_pready, apb_pslverr);
      errors++;
    end
    @(posedge clk_apb);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = 0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== expected) begin
      $display("ERROR register %h reads %h, expected %h under mask %h", address, data, expected, mask);
      errors++;
    end
  endtask

  // OUTPUTS WHILE IDLE
  bit watching = 0;

  always @(posedge clk_core)
    if (watching && (line_tx_valid !== 8'h00 || pkt_tx_valid !== 1'b0 || fill_level !== 80'h0)) begin
      if (errors < 20) $display("%0t ERROR outputs not idle", $time);
      errors++;
    end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("settle_ns=%f", settle_ns)) settle_ns = 5000.0;
    if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 20000.0;
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "idle.vcd";

    repeat (10) @(posedge clk_core);
    rst_apb_n = 1;
    repeat (2) @(posedge clk_core);
    rst_core_n = 1;
    repeat (20) @(posedge clk_apb);

    // reset values: every channel disabled and inactive
    expect_register(12'h000, 32'hFFFF_FFFF, CHIP_ID);
    for (int c = 0; c < 8; c++) begin
      expect_register(12'h100 * (c + 1), 32'hFFFF_FFFF, CTRL_RESET);
      expect_register(12'h100 * (c + 1) + 12'h004, 32'h0000_0003, 32'h0);
    end
    expect_register(12'h008, 32'h00FF_FFFF, 32'h0);

    #(settle_ns);
    watching = 1;
    $display("WINDOW from_ns %0.1f", $realtime);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #(window_ns);
    $display("WINDOW to_ns %0.1f", $realtime);
    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(core_period_ns * 200000.0);
    $display("ERROR watchdog expired");
    $display("IDLE FAIL");
    $finish;
  end

endmodule
