`timescale 1ns/10ps

module four_state_tb;

  localparam real CORE_HALF = 5.0;
  localparam real APB_HALF = 10.0;
  localparam real APB_PHASE = 3.7;      // ns, clk_apb against clk_core
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int APB_TIMEOUT = 40;      // clk_apb cycles

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic [7:0]  line_rx_data = '0;
  logic [7:0]  line_rx_valid = '0;
  logic [7:0]  line_tx_req = '0;
  logic [7:0]  line_tx_data;
  logic [7:0]  line_tx_valid;
  logic [79:0] fill_level;
  logic        pkt_tx_valid;
  logic        pkt_tx_ready = 1'b0;
  logic [31:0] pkt_tx_data;
  logic        pkt_tx_sop;
  logic        pkt_tx_eop;
  logic [2:0]  pkt_tx_nbytes;
  logic [2:0]  pkt_tx_chan;
  logic        pkt_rx_valid = 1'b0;
  logic        pkt_rx_ready;
  logic [31:0] pkt_rx_data = '0;
  logic        pkt_rx_sop = 1'b0;
  logic        pkt_rx_eop = 1'b0;
  logic [2:0]  pkt_rx_nbytes = '0;
  logic [2:0]  pkt_rx_chan = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cirque_cep dut (
    .clk_core      (clk_core),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .line_rx_data  (line_rx_data),
    .line_rx_valid (line_rx_valid),
    .line_tx_req   (line_tx_req),
    .line_tx_data  (line_tx_data),
    .line_tx_valid (line_tx_valid),
    .fill_level    (fill_level),
    .pkt_tx_valid  (pkt_tx_valid),
    .pkt_tx_ready  (pkt_tx_ready),
    .pkt_tx_data   (pkt_tx_data),
    .pkt_tx_sop    (pkt_tx_sop),
    .pkt_tx_eop    (pkt_tx_eop),
    .pkt_tx_nbytes (pkt_tx_nbytes),
    .pkt_tx_chan   (pkt_tx_chan),
    .pkt_rx_valid  (pkt_rx_valid),
    .pkt_rx_ready  (pkt_rx_ready),
    .pkt_rx_data   (pkt_rx_data),
    .pkt_rx_sop    (pkt_rx_sop),
    .pkt_rx_eop    (pkt_rx_eop),
    .pkt_rx_nbytes (pkt_rx_nbytes),
    .pkt_rx_chan   (pkt_rx_chan),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE);
    forever #(APB_HALF) clk_apb = ~clk_apb;
  end

  // OUTPUT CHECK
  localparam int PORTS = 14;

  bit checking = 1'b0;
  int cycles_checked = 0;
  int unknown_samples = 0;
  int unknown_cycles [PORTS];
  int scan_out_nonzero = 0;
  logic [79:0] port_value [PORTS];
  string port_name [PORTS] = '{"line_tx_data", "line_tx_valid", "fill_level", "pkt_tx_valid",
                               "pkt_tx_data", "pkt_tx_sop", "pkt_tx_eop", "pkt_tx_nbytes",
                               "pkt_tx_chan", "pkt_rx_ready", "apb_prdata", "apb_pready",
                               "apb_pslverr", "scan_out"};

  always_comb begin
    port_value[0] = 80'(line_tx_data);
    port_value[1] = 80'(line_tx_valid);
    port_value[2] = fill_level;
    port_value[3] = 80'(pkt_tx_valid);
    port_value[4] = 80'(pkt_tx_data);
    port_value[5] = 80'(pkt_tx_sop);
    port_value[6] = 80'(pkt_tx_eop);
    port_value[7] = 80'(pkt_tx_nbytes);
    port_value[8] = 80'(pkt_tx_chan);
    port_value[9] = 80'(pkt_rx_ready);
    port_value[10] = 80'(apb_prdata);
    port_value[11] = 80'(apb_pready);
    port_value[12] = 80'(apb_pslverr);
    port_value[13] = 80'(scan_out);
  end

  // Outputs are sampled at the falling edge of clk_core, away from every clk_core update.
  // pkt_tx_data is data, which has no reset and is defined only while pkt_tx_valid is high.
  int data_unknown_idle = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p == 4 && pkt_tx_valid === 1'b0) begin
          if ((^port_value[p]) === 1'bx)
            data_unknown_idle++;
        end else if ((^port_value[p]) === 1'bx) begin
          if (unknown_cycles[p] == 0)
            $display("UNKNOWN %s = %0h first at %0t, cycle %0d of the check", port_name[p],
                     port_value[p], $time, cycles_checked);
          unknown_cycles[p]++;
          unknown_samples++;
        end
      end
      if (scan_out !== 8'h00)
        scan_out_nonzero++;
      cycles_checked++;
    end
  end

  // APB READS
  int reads_done = 0;
  int read_errors = 0;

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'bx || apb_pready === 1'bz) begin
        $display("UNKNOWN apb_pready during the read of 0x%03h at %0t", address, $time);
        read_errors++;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited == APB_TIMEOUT) begin
        $display("TIMEOUT read of 0x%03h got no apb_pready in %0d clk_apb cycles", address, waited);
        read_errors++;
        break;
      end
    end
    if (apb_pready === 1'b1) begin
      if ((^apb_prdata) === 1'bx || apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
        $display("READ 0x%03h returned %h with pslverr %b, expected %h", address,
                 apb_prdata, apb_pslverr, expected);
        read_errors++;
      end else begin
        $display("read 0x%03h = %h after %0d wait states", address, apb_prdata, waited);
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    reads_done++;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2.3;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;

    // Accesses start well past the 12 clk_apb cycles of core reset release.
    repeat (20) @(posedge clk_apb);
    apb_read(12'h000, 32'h4345_5001);
    apb_read(12'h004, 32'h0000_0014);
    apb_read(12'h100, 32'h0008_0400);

    wait (cycles_checked >= CHECK_CYCLES);
    checking = 1'b0;
    $display("checked %0d clk_core cycles, %0d unknown samples, %0d APB reads with %0d errors",
             cycles_checked, unknown_samples, reads_done, read_errors);
    for (int p = 0; p < PORTS; p++)
      if (unknown_cycles[p] != 0)
        $display("UNKNOWN %s in %0d of %0d cycles", port_name[p], unknown_cycles[p], cycles_checked);
    $display("scan_out was nonzero in %0d checked cycles", scan_out_nonzero);
    $display("data pkt_tx_data unknown while pkt_tx_valid was low in %0d cycles", data_unknown_idle);
    if (unknown_samples == 0 && read_errors == 0 && scan_out_nonzero == 0)
      $display("TESTBENCH END PASS");
    else
      $display("TESTBENCH END FAIL");
    $finish;
  end

  initial begin
    #100us;
    $display("TESTBENCH WATCHDOG at %0t", $time);
    $finish;
  end

endmodule
