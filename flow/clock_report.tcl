source $::env(PROJECT_ROOT)/flow/load.tcl
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "8_cts"}]
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb {slow fast typ}

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# PARASITICS
# A routed stage is read with its extracted parasitics where they were written, each corner's
# copy scaled as sign-off scales it (flow/parasitics.tcl).
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set spef $::env(BUILD_DIR)/$stage.spef
if {[file exists $spef]} {
  read_corner_spefs $spef
  read_spef -corner typ $spef
  set parasitics "extracted ($stage.spef, capacitance scaled for each corner)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set corners {slow fast}
set failures {}
set lines {}
proc line {text} { lappend ::lines $text }
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# REGISTER ARRIVALS
# Each register's arrival is midway between its early and late latency at the active edge, as
# the port budgets count it. SRAMs and clock gates are no sinks here.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

proc spread {pins arrivals clock corner} {
  set times {}
  foreach pin $pins {
    if {[dict exists $arrivals $clock $pin $corner]} { lappend times [dict get $arrivals $clock $pin $corner] }
  }
  if {![llength $times]} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
}

line "Clock report of $stage, parasitics $parasitics"
line ""
line "CLOCKS"
line [format "%-8s %-5s %6s %9s %9s %9s %9s" clock corner sinks min_ns max_ns mean_ns skew_ns]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {![dict exists $arrivals $clock]} {
    lappend failures "$clock has no propagated arrival at any register"
    continue
  }
  set pins [dict keys [dict get $arrivals $clock]]
  foreach corner $corners {
    set figures [spread $pins $arrivals $clock $corner]
    if {![llength $figures]} {
      lappend failures "$clock has no arrival at the $corner corner"
      continue
    }
    lassign $figures count low high mean
    line [format "%-8s %-5s %6d %9s %9s %9s %9s" $clock $corner $count [ns $low] [ns $high] [ns $mean] [ns [expr {$high - $low}]]]
  }
}

# PORT REGISTERS
# Registers that an input port feeds or that drive an output port. scan_en is left out,
# since it reaches every scan flop and is timed in neither mode.
set register_pins {}
dict for {clock pins} $arrivals {
  dict for {pin corner_times} $pins { dict set register_pins [get_full_name [get_cells -of_objects $pin]] $pin }
}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_name $port }] $SCAN_ENABLE_PORT]
set port_pins {}
foreach pin [concat \
  [get_fanout -from [get_ports $inputs] -flat -endpoints_only] \
  [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  set name [get_full_name $cell]
  if {[dict exists $register_pins $name]} { dict set port_pins [dict get $register_pins $name] 1 }
}

line ""
line "PORT REGISTERS (limit 300 ps from the mean)"
line [format "%-8s %-5s %6s %9s %9s %9s %9s" clock corner sinks min_ns max_ns mean_ns off_ns]
set port_rows 0
foreach clock [lsort [dict keys $arrivals]] {
  foreach corner $corners {
    set figures [spread [dict keys $port_pins] $arrivals $clock $corner]
    if {![llength $figures]} continue
    lassign $figures count low high mean off
    line [format "%-8s %-5s %6d %9s %9s %9s %9s%s" $clock $corner $count [ns $low] [ns $high] [ns $mean] [ns $off] \
      [expr {$off > 0.3e-9 ? "  over" : ""}]]
    incr port_rows
  }
}
if {!$port_rows} { lappend failures "no port register has a clock arrival" }

# Registers furthest from their clock's mean at the slow corner, ports alone and all registers;
# in shift every scan flop is a port register.
proc furthest {pins arrivals clock count} {
  set times {}
  foreach pin $pins {
    if {[dict exists $arrivals $clock $pin slow]} { lappend times [list [get_full_name $pin] [dict get $arrivals $clock $pin slow]] }
  }
  if {![llength $times]} { return {} }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 1 }]] / [llength $times]}]
  set ranked [lsort -real -decreasing -index 1 [lmap entry $times {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 1]
  }]]
  return [lrange $ranked 0 [expr {$count - 1}]]
}
line ""
line "FURTHEST FROM THE MEAN (clk_core, slow)"
foreach {label pins} [list ports [dict keys $port_pins] all [dict keys [dict get $arrivals clk_core]]] {
  foreach entry [furthest $pins $arrivals clk_core 5] {
    lassign $entry name off time
    line [format "%-5s %-60s %9s %9s" $label $name [ns $time] [ns $off]]
  }
}

# CLOCK-PIN SLEW
# Sign-off holds every register's clock pin to 150 ps at the typical corner; a tree is accepted
# at 120 ps, which leaves room for what routing adds.
set typical [list [sta::find_scene typ]]
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [sta::Vertex_slew_scenes_string $vertex $edge $typical max 0 4])}]
  }
  lappend slews [list [get_full_name $pin] $worst]
}
set slews [lsort -real -decreasing -index 1 $slews]
line ""
line "CLOCK-PIN SLEW (typical corner, accepted at 120 ps, sign-off limit 150 ps)"
line [format "register clock pins: %d, over 120 ps: %d, worst %.1f ps" [llength $slews] \
  [llength [lmap entry $slews { if {[lindex $entry 1] <= 0.120} continue; set entry }]] [expr {[lindex $slews 0 1] * 1e3}]]
foreach entry [lrange $slews 0 4] {
  line [format "  %-60s %6.1f ps" [lindex $entry 0] [expr {[lindex $entry 1] * 1e3}]]
}
if {![llength $slews]} { lappend failures "no register clock pin has a slew" }

# JITTER-BUFFER USEFUL SKEW
source $::env(PROJECT_ROOT)/flow/sram_lead.tcl

line ""
line "JITTER-BUFFER USEFUL SKEW (interface flops on the SRAM's own branch; planned lead 0.5 to 0.8 ns, slow)"
line [format "%-40s %5s %-5s %9s %9s %9s" macro flops corner sram_ns flops_ns lead_ns]
set macro_rows 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $JITTER_MASTER} continue
  $inst getName
}]] {
  set flops [branch_flops $inst]
  set clock_pin [get_pins [string map {\\ {}} $inst]/A_CLK]
  set sram [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {![llength $flops] || ![dict exists $sram clk_core]} {
    lappend failures "$inst has no clock arrival or no interface flops"
    continue
  }
  set flop_pins [lmap flop $flops { get_pins $flop/CLK }]
  foreach corner $corners {
    set figures [spread $flop_pins $arrivals clk_core $corner]
    if {![llength $figures]} {
      lappend failures "$inst: interface flops without arrival at the $corner corner"
      continue
    }
    set mean [lindex $figures 3]
    set macro_time [dict get $sram clk_core $corner]
    set lead [expr {$mean - $macro_time}]
    set flag [expr {$corner eq "slow" && ($lead < 0.5e-9 || $lead > 0.8e-9) ? "  outside plan" : ""}]
    line [format "%-40s %5d %-5s %9s %9s %9s%s" $inst [llength $flops] $corner [ns $macro_time] [ns $mean] [ns $lead] $flag]
    incr macro_rows
  }
}
if {!$macro_rows} { lappend failures "no jitter-buffer SRAM was measured" }

# CLOCK NET FANOUT
# The tree is walked from each clock port through buffers, inverters and clock gates. Liberty's
# fanout limit of 8 holds on every net of it, so a net over it means the tree is not built.
# Antenna diodes are no fanout, as sign-off counts them (run clean-base: the tree stage's
# clkbuf_2_1_0_g_channel[5].channel_clk had 6 loads and 5 diodes).
set clock_nets 0
set crowded {}
set pending [lmap port {clk_core clk_apb} { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr clock_nets
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} continue
    incr loads
    set output ""
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set output [$term getNet] }
      }
    } elseif {$master eq $CLOCK_GATE_MASTER && [[$pin getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne "" && $output ne "NULL"} { lappend pending $output }
  }
  if {$loads > 8} { lappend crowded "[$net getName] ($loads)" }
}
line ""
line "CLOCK NET FANOUT (limit 8)"
line "clock nets walked: $clock_nets, over the limit: [llength $crowded]"
foreach entry [lrange $crowded 0 9] { line "  $entry" }
if {[llength $crowded]} { lappend failures "[llength $crowded] clock nets over the fanout limit" }

# OUTPUT
set report [open $reports/clock_$stage.rpt w]
puts $report [join $lines \n]
if {[llength $failures]} {
  puts $report "\nFAILED"
  foreach failure $failures { puts $report "  $failure" }
}
close $report
puts [join $lines \n]
if {[llength $failures]} {
  foreach failure $failures { puts stderr "Error: $failure" }
  exit 1
}
