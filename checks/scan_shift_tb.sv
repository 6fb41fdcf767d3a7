`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CYCLES = 1;
  localparam real HALF_PERIOD = 10.0;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [7:0]  line_tx_data;
  logic [7:0]  line_tx_valid;
  logic [79:0] fill_level;
  logic        pkt_tx_valid;
  logic [31:0] pkt_tx_data;
  logic        pkt_tx_sop;
  logic        pkt_tx_eop;
  logic [2:0]  pkt_tx_nbytes;
  logic [2:0]  pkt_tx_chan;
  logic        pkt_rx_ready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Resets stay inactive, because in scan mode they reach the synchronizer flops directly.
  cirque_cep dut (
    .clk_core      (clk_core),
    .clk_apb       (clk_apb),
    .rst_core_n    (1'b1),
    .rst_apb_n     (1'b1),
    .line_rx_data  (8'h00),
    .line_rx_valid (8'h00),
    .line_tx_req   (8'h00),
    .line_tx_data  (line_tx_data),
    .line_tx_valid (line_tx_valid),
    .fill_level    (fill_level),
    .pkt_tx_valid  (pkt_tx_valid),
    .pkt_tx_ready  (1'b0),
    .pkt_tx_data   (pkt_tx_data),
    .pkt_tx_sop    (pkt_tx_sop),
    .pkt_tx_eop    (pkt_tx_eop),
    .pkt_tx_nbytes (pkt_tx_nbytes),
    .pkt_tx_chan   (pkt_tx_chan),
    .pkt_rx_valid  (1'b0),
    .pkt_rx_ready  (pkt_rx_ready),
    .pkt_rx_data   (32'h0),
    .pkt_rx_sop    (1'b0),
    .pkt_rx_eop    (1'b0),
    .pkt_rx_nbytes (3'h0),
    .pkt_rx_chan   (3'h0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "scan_snapshot.svh"

  // CLOCKS
  // A negative lag starts clk_core later instead, so clk_apb leads it.
  int apb_lag_ps = 0;

  initial begin
    void'($value$plusargs("apb_lag_ps=%d", apb_lag_ps));
    fork
      begin
        if (apb_lag_ps < 0)
          #(-apb_lag_ps / 1000.0);
        forever #(HALF_PERIOD) clk_core = ~clk_core;
      end
      begin
        if (apb_lag_ps > 0)
          #(apb_lag_ps / 1000.0);
        forever #(HALF_PERIOD) clk_apb = ~clk_apb;
      end
    join
  end

  // SHIFT
  logic [8:0] stimulus [CYCLES];   // snapshot flag and scan_in of each cycle
  string stimulus_file;
  string response_file;
  string snapshot_file;
  int response;
  int snapshot;

  // Each cycle's response is sampled at the falling edge of clk_core, before the next
  // scan_in is driven, so it holds what the rising edge of that cycle shifted.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("snapshot=%s", snapshot_file)) begin
      $display("TESTBENCH ERROR stimulus, response and snapshot files must be given");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    if ((^stimulus[CYCLES - 1]) === 1'bx) begin
      $display("TESTBENCH ERROR %s holds fewer than %0d cycles", stimulus_file, CYCLES);
      $finish;
    end
    response = $fopen(response_file, "w");
    snapshot = $fopen(snapshot_file, "w");

    scan_in = stimulus[0][7:0];
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk_core);
      $fdisplay(response, "%b", scan_out);
      if (stimulus[k][8])
        write_snapshot(snapshot, k);
      if (k + 1 < CYCLES)
        scan_in = stimulus[k + 1][7:0];
    end

    $fclose(response);
    $fclose(snapshot);
    $display("TESTBENCH END %0d cycles, clk_apb %0d ps behind clk_core", CYCLES, apb_lag_ps);
    $finish;
  end

endmodule
