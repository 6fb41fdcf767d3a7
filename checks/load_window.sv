`timescale 1ns/1ps
module load_window;

  cirque_cep_tb bench ();

  real start_ns;
  real window_ns;
  string dump_file;
  longint scan_out_errors = 0;

  // SCAN OUTPUT
  // The stitched netlist drives scan_out from the chain ends, so the bench's scan_out monitor
  // fails on it. Its errors are counted here exactly as the bench counts them and taken off.
  always @(posedge bench.clk_core)
    if (bench.armed && bench.scan_out !== 8'h00) scan_out_errors++;

  final $display("WINDOW scan_out_errors %0d", scan_out_errors);

  // DUMP WINDOW
  initial begin
    if (!$value$plusargs("start_ns=%f", start_ns)) start_ns = 5000.0;
    if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 20000.0;
    wait (bench.load_measure);
    $display("WINDOW load_measure_ns %0.1f", $realtime);
    if ($value$plusargs("dump=%s", dump_file)) begin
      #(start_ns);
      $display("WINDOW from_ns %0.1f", $realtime);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(window_ns);
      $display("WINDOW to_ns %0.1f", $realtime);
      $display("WINDOW load_measure_end %0d", bench.load_measure);
      $finish;
    end
  end

endmodule
