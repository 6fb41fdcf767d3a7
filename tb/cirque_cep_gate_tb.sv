`timescale 1ns/1ps

// GATE ENABLES
package cep_gate_watch;

  localparam int EGRESS = 8;
  localparam int COUNTERS = 9;
  localparam int UNITS = 10;

  logic enable [UNITS];
  int probes [UNITS];

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

  // The flattened netlists keep the RTL's instance path in one escaped name.
  function automatic int unit_of(string name);
    int at;
    if (find(name, "u_gate_egress") >= 0) return EGRESS;
    if (find(name, "u_gate_counters") >= 0) return COUNTERS;
    at = find(name, "g_channel");
    if (at < 0) return -1;
    for (int i = at + 9; i < name.len(); i++)
      if (name[i] >= "0" && name[i] <= "7") return name[i] - "0";
    return -1;
  endfunction

endpackage

// GATE PROBE
module cep_gate_probe (
  input logic GATE
);

  int unit = -1;

  initial begin
    unit = cep_gate_watch::unit_of($sformatf("%m"));
    if (unit >= 0) cep_gate_watch::probes[unit]++;
  end

  always @(GATE or unit) begin
    if (unit >= 0) cep_gate_watch::enable[unit] = GATE;
  end

endmodule

// The level-1 gates are the design's only instances of the kit's gate cell.
bind sg13g2_slgcp_1 cep_gate_probe gate_probe (.GATE(GATE));

module cirque_cep_gate_tb;

  localparam int CHANNELS = 8;
  localparam int HOLD_CYCLES = 8;                // HOLD_CYCLES of cep_gate_enable
  // A full sweep of the 80 counters, its pipeline and both holds fit in this window.
  localparam int IDLE_CYCLES = 128;

  localparam int RESET_CHANNELS = 0;
  localparam int RESET_SHARED = 1;
  localparam int CHANNEL_ENABLE = 2;
  localparam int EGRESS_HOLD = 3;
  localparam int COUNTER_HOLD = 4;
  localparam int COUNTER_ACCESS = 5;
  localparam int IDLE_CLOSED = 6;
  localparam int COUNTER_AFTER_EGRESS = 7;
  localparam int CHECKS = 8;

  cirque_cep_tb bench ();

  // BOOKKEEPING
  int failures [CHECKS];
  int sample = 0;
  int since_reset = 0;
  int channels_closed = 0;
  int egress_closed = 0;
  int tx_quiet = 0;
  int since_access = HOLD_CYCLES;
  int quiet = 0;
  bit reset_quiet = 0;
  bit egress_before = 0;
  int egress_closed_at = -1;
  int exact_judged = 0;
  bit [CHANNELS-1:0] asked = '0;

  function automatic string check_name(int check);
    case (check)
      RESET_CHANNELS: return "channel gates closed in core reset";
      RESET_SHARED: return "shared gates open in core reset and the hold after it";
      CHANNEL_ENABLE: return "channel gate closed until its channel is enabled";
      EGRESS_HOLD: return "egress gate held after channels and pkt_tx";
      COUNTER_HOLD: return "counter gate held after the egress gate";
      COUNTER_ACCESS: return "counter gate open through a register access";
      IDLE_CLOSED: return "shared gates closed in a quiet idle";
      default: return "counter gate closes 9 cycles after the egress gate";
    endcase
  endfunction

  function automatic void gate_fail(int check, string text);
    failures[check]++;
    if (failures[check] <= 3) bench.monitor_fail($sformatf("gate %s", text));
  endfunction

  initial begin
    #1;
    for (int u = 0; u < cep_gate_watch::UNITS; u++)
      if (cep_gate_watch::probes[u] != 1) bench.monitor_fail($sformatf("gate unit %0d has %0d probes", u, cep_gate_watch::probes[u]));
  end

  // SUMMARY
  // Printed as the test ends, ahead of the bench's verdict.
  initial begin
    wait (bench.test_done == 1);
    for (int k = 0; k < CHECKS; k++)
      $display("CHECK gate %s: %s%s", check_name(k), failures[k] == 0 ? "pass" : $sformatf("FAIL (%0d)", failures[k]),
               k == COUNTER_AFTER_EGRESS ? $sformatf(", judged %0d times", exact_judged) : "");
  end

  // CHECKS
  // The core reset clears and sets the enable flops asynchronously, so they are judged a
  // picosecond after it falls as well, before any clock edge can load them.
  always @(negedge bench.rst_core_n) begin
    #0.001;
    if (bench.armed) begin
      for (int c = 0; c < CHANNELS; c++)
        if (cep_gate_watch::enable[c] !== 1'b0) gate_fail(RESET_CHANNELS, $sformatf("channel %0d gate open as the core reset falls", c));
      if (cep_gate_watch::enable[cep_gate_watch::EGRESS] !== 1'b1 || cep_gate_watch::enable[cep_gate_watch::COUNTERS] !== 1'b1)
        gate_fail(RESET_SHARED, "egress and counter gates not open as the core reset falls");
    end
  end

  // Sampled on the falling edge of the clock, when every enable flop has settled.
  always @(negedge bench.clk_core) begin
    bit [CHANNELS-1:0] channel;
    bit egress;
    bit counters;
    bit stream;
    bit access_done;

    for (int c = 0; c < CHANNELS; c++) channel[c] = cep_gate_watch::enable[c] === 1'b1;
    egress = cep_gate_watch::enable[cep_gate_watch::EGRESS] === 1'b1;
    counters = cep_gate_watch::enable[cep_gate_watch::COUNTERS] === 1'b1;
    stream = bench.pkt_rx_valid === 1'b1 || bench.pkt_tx_valid === 1'b1;
    access_done = bench.apb_pready === 1'b1 && bench.apb_pslverr === 1'b0;

    if (bench.armed) begin
      // core reset and the hold after it
      if (!bench.rst_core_n) begin
        if (channel != 0) gate_fail(RESET_CHANNELS, $sformatf("channel gates %b open in core reset", channel));
        if (!egress || !counters) gate_fail(RESET_SHARED, $sformatf("egress %b and counter %b gates not open in core reset", egress, counters));
      end else if (since_reset < HOLD_CYCLES && (!egress || !counters)) begin
        gate_fail(RESET_SHARED, $sformatf("egress %b and counter %b gates closed %0d cycles after core reset", egress, counters, since_reset));
      end

      // channel gates
      if ((channel & ~asked) != 0)
        gate_fail(CHANNEL_ENABLE, $sformatf("channel gates %b open before their channel was enabled", channel & ~asked));

      // shared gates held open
      if (!egress && (channels_closed <= HOLD_CYCLES || tx_quiet <= HOLD_CYCLES))
        gate_fail(EGRESS_HOLD, $sformatf("egress gate closed %0d cycles after a channel gate, %0d after pkt_tx_valid", channels_closed, tx_quiet));
      if (!counters && egress_closed <= HOLD_CYCLES)
        gate_fail(COUNTER_HOLD, $sformatf("counter gate closed %0d cycles after the egress gate", egress_closed));
      if (!counters && since_access < HOLD_CYCLES)
        gate_fail(COUNTER_ACCESS, $sformatf("counter gate closed %0d cycles after a register access completed", since_access));

      // quiet idle
      if (quiet >= IDLE_CYCLES && (egress || counters))
        gate_fail(IDLE_CLOSED, $sformatf("egress %b or counter %b gate open after %0d quiet cycles", egress, counters, quiet));

      // exact hold after reset
      if (reset_quiet && egress_before && !egress) egress_closed_at = sample;
      if (reset_quiet && egress_closed_at >= 0 && sample == egress_closed_at + HOLD_CYCLES + 1) begin
        exact_judged++;
        if (counters)
          gate_fail(COUNTER_AFTER_EGRESS, $sformatf("counter gate open %0d cycles after the egress gate closed in a quiet idle", HOLD_CYCLES + 1));
      end
    end

    // history
    if (bench.apb_psel && bench.apb_pwrite && bench.apb_pwdata[0])
      for (int c = 0; c < CHANNELS; c++) if (bench.apb_paddr == 12'h100 * (c + 1)) asked[c] = 1;
    if (!bench.rst_core_n) begin
      asked = '0;
      since_reset = 0;
      reset_quiet = 1;
      egress_closed_at = -1;
    end else begin
      since_reset++;
    end
    if (channel != 0 || bench.apb_psel || bench.pkt_rx_valid === 1'b1) reset_quiet = 0;
    channels_closed = channel == 0 ? channels_closed + 1 : 0;
    egress_closed = egress ? 0 : egress_closed + 1;
    tx_quiet = bench.pkt_tx_valid === 1'b1 ? 0 : tx_quiet + 1;
    since_access = access_done ? 0 : since_access + 1;
    quiet = (!bench.rst_core_n || channel != 0 || bench.apb_psel || stream) ? 0 : quiet + 1;
    egress_before = egress;
    sample++;
  end

endmodule
