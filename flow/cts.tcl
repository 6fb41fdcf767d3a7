source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/7_place.odb

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# JITTER-BUFFER CLOCK PINS
# The tree builder would give each jitter-buffer SRAM a macro tree of its own, balanced to the
# channel's flops. The SRAM clock pins are taken off their channel nets here and hung back on
# the branch after the tree, ahead of the interface flops.
set jitter_sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $JITTER_MASTER} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  $pin disconnect
  dict set jitter_sram_pins [$inst getName] [$net getName]
}
puts "Jitter-buffer clock pins set aside: [dict size $jitter_sram_pins]"

source $::env(PROJECT_ROOT)/flow/clock_trunk.tcl

# CLOCK NETS
# The tree builder builds below the taps only, so the trunk keeps its matched stages. Every net
# from a tap down through the clock gates is named to it, and clk_apb from its port.
set clock_nets {}
set pending [concat [dict values $tap_nets] [list [[$block findBTerm clk_apb] getNet]]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend clock_nets [$net getName]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {$master eq $CLOCK_GATE_MASTER && [[$pin getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "Clock nets for the tree builder: [llength $clock_nets]"

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most and
# the root wires are buffered every 400 um. The root nets get no non-default rule, with which
# timing repair after the tree can stop on ODB-0445. The builder counts each gate's subtree when
# it builds the net above the gate. Alone that spreads the registers a little further, but the
# leaf gates of a branch then come out alike, and after the balance stage 96% of the clk_core
# registers lay within 0.19 ns, against 0.58 ns with the insertion delay left out (clock-tree
# trials t6 and t4 on the eco-clock placement).
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set buffer_distance [expr {[info exists ::env(CTS_BUFFER_DISTANCE)] ? $::env(CTS_BUFFER_DISTANCE) : 400}]
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers $buffer_distance \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl

# LEVEL-1 GATES
set level1_gates [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_MASTER} continue
  if {![string match $LEVEL1_GATE_PATTERN [$inst getName]]} continue
  $inst getName
}]]
puts "Level-1 gates and copies: [llength $level1_gates]"

# USEFUL SKEW AT THE JITTER BUFFERS
# Every buffered net of a channel branch above the leaf gates is a tap for the SRAM clock. Of the
# taps on the way from the interface flops up to the level-1 gate, the SRAM takes the one whose
# slow-corner lead over the mean of its interface flops comes nearest the planned 0.65 ns, inside
# 0.5 to 0.8 ns if any tap reaches it. A tap that already drives 8 pins is passed over, since the
# fanout limit holds on clock nets too. A buffer beside the SRAM drives its clock pin, because a
# tap's long wire breaks the pin's transition limit of 0.38 ns. Taps are ranked by the arrival at
# their driver less 0.2 ns for that buffer and its wire, since a full timing update for each trial
# takes minutes here. The leads are measured once every SRAM is connected.
set skew_low 0.5e-9
set skew_high 0.8e-9
set skew_target 0.65e-9
set buffer_delay 0.2e-9
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc slow_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $arrivals clk_core slow]
}

source $::env(PROJECT_ROOT)/flow/sram_lead.tcl

# Buffered clock nets from a clock pin up to its level-1 gate, past any leaf gate and the
# balance stage's delay cells, and the gate itself; no gate for a pin on the ungated trunk.
proc branch_taps {pin} {
  set taps {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend taps $net
      set net [[$cell findITerm A] getNet]
    } elseif {$master eq $::CLOCK_GATE_MASTER} {
      if {[string match $::LEVEL1_GATE_PATTERN [$cell getName]]} {
        return [list [$cell getName] [lappend taps $net]]
      }
      set taps {}
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {}
}

# The tap whose estimated lead, less wire_delay per um of wire to the SRAM pin, lies in the
# window and nearest the target; taps in the excluded list are passed over. Returns the tap's
# name and its estimated lead and wire length.
proc choose_tap {candidates wire_delay excluded} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate name lead length
    if {$name in $excluded} continue
    set lead [expr {$lead - $wire_delay * $length}]
    set miss [expr {$lead < $::skew_low || $lead > $::skew_high}]
    set distance [expr {abs($lead - $::skew_target)}]
    if {![llength $best] || $miss < [lindex $best 0] || $miss == [lindex $best 0] && $distance < [lindex $best 1]} {
      set best [list $miss $distance $name $candidate]
    }
  }
  if {![llength $best]} { return {} }
  return [lindex $best 3]
}

proc measured_lead {macro flops} {
  set flop_mean 0.0
  foreach flop $flops { set flop_mean [expr {$flop_mean + [slow_arrival $flop/CLK]}] }
  return [expr {$flop_mean / [llength $flops] - [slow_arrival [string map {\\ {}} $macro]/A_CLK]}]
}

set tap_candidates {}
set tap_estimate {}
set useful_skew {}
foreach macro [lsort -dictionary [dict keys $jitter_sram_pins]] {
  set inst [$block findInst $macro]
  set pin [$inst findITerm A_CLK]
  set sta_name [string map {\\ {}} $macro]
  set gate [[[$block findNet [dict get $jitter_sram_pins $macro]] getFirstOutput] getInst]

  # interface flops on the copy of the channel's gate that clocks most of them, and the taps
  # above them
  set branches {}
  foreach flop [interface_flops $sta_name] {
    set branch [branch_taps [[sta::sta_to_db_inst [get_cells $flop]] findITerm CLK]]
    if {[string first [$gate getName] [lindex $branch 0]] != 0} continue
    dict lappend branches [lindex $branch 0] [list $flop [lindex $branch 1]]
  }
  set flops {}
  set taps {}
  if {[dict size $branches]} {
    set copy [lindex [lsort -integer -decreasing -index 1 [lmap {name entries} $branches { list $name [llength $entries] }]] 0 0]
    foreach entry [dict get $branches $copy] {
      lappend flops [lindex $entry 0]
      foreach net [lindex $entry 1] { dict set taps [$net getName] $net }
    }
  }
  if {![llength $flops]} { error "$macro has no interface flops on its channel branch" }

  set flop_mean 0.0
  foreach flop $flops { set flop_mean [expr {$flop_mean + [slow_arrival $flop/CLK]}] }
  set flop_mean [expr {$flop_mean / [llength $flops]}]

  # each tap: its net, the estimated lead without wire, and the wire length to the SRAM pin
  set pin_box [$pin getBBox]
  set candidates {}
  dict for {name net} $taps {
    if {[$net getITermCount] > 8} continue
    set driver [$net getFirstOutput]
    set driver_name [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
    set driver_box [[$driver getInst] getBBox]
    set length [expr {(abs(([$driver_box xMin] + [$driver_box xMax]) / 2.0 - [$pin_box xMin])
                       + abs(([$driver_box yMin] + [$driver_box yMax]) / 2.0 - [$pin_box yMin])) / double($dbu)}]
    lappend candidates [list $name [expr {$flop_mean - [slow_arrival $driver_name] - $buffer_delay}] $length]
  }
  if {![llength $candidates]} { error "$macro has no clock tap with room on its channel branch" }
  set tap [choose_tap $candidates 0.0 {}]
  $pin connect [$block findNet [lindex $tap 0]]
  dict set useful_skew $macro [list [lindex $tap 0] $flops]
  dict set tap_candidates $macro $candidates
  dict set tap_estimate $macro $tap
}

estimate_parasitics -placement
dict for {macro entry} $useful_skew {
  set box [[[$block findInst $macro] findITerm A_CLK] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [string map {\\ {}} [lindex $entry 0]] \
    -load_pins [get_pins [string map {\\ {}} $macro]/A_CLK] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name jitter_clock -net_name jitter_clock_net
}

# The estimate leaves out the tap's wire to the SRAM, which a weak tap driver on a long wire
# turns into most of the miss. One delay per um of that wire is fitted to the measured leads of
# all SRAMs (least squares through zero), and each SRAM outside the window tries the best other
# tap by the corrected estimate; it keeps the new tap only if the measured lead comes nearer
# the target.
estimate_parasitics -placement
sta::worst_slack_cmd max
set measured {}
set sum_xy 0.0
set sum_xx 0.0
dict for {macro entry} $useful_skew {
  set lead [measured_lead $macro [lindex $entry 1]]
  dict set measured $macro $lead
  lassign [dict get $tap_estimate $macro] name estimate length
  set sum_xy [expr {$sum_xy + ($estimate - $lead) * $length}]
  set sum_xx [expr {$sum_xx + $length * $length}]
}
set wire_delay [expr {$sum_xx > 0 ? max(0.0, $sum_xy / $sum_xx) : 0.0}]
puts [format "SRAM tap wire delay fitted: %.3f ps/um" [expr {$wire_delay * 1e12}]]
set retried {}
dict for {macro entry} $useful_skew {
  set lead [dict get $measured $macro]
  if {$lead >= $skew_low && $lead <= $skew_high} continue
  set old_tap [lindex $entry 0]
  set new [choose_tap [dict get $tap_candidates $macro] $wire_delay [list $old_tap]]
  if {![llength $new]} continue
  set clock_buffer [[[[$block findInst $macro] findITerm A_CLK] getNet] getFirstOutput]
  set buffer_input [[$clock_buffer getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect [$block findNet [lindex $new 0]]
  dict set retried $macro [list $old_tap [lindex $new 0] $buffer_input]
}
if {[dict size $retried]} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {macro retry} $retried {
    lassign $retry old_tap new_tap buffer_input
    set flops [lindex [dict get $useful_skew $macro] 1]
    set old_lead [dict get $measured $macro]
    set new_lead [measured_lead $macro $flops]
    puts [format "%s: tap %s lead %.3f ns, tap %s lead %.3f ns" $macro $old_tap [expr {$old_lead * 1e9}] \
      $new_tap [expr {$new_lead * 1e9}]]
    # a lead above the window is trimmed below, so it wins over one under the window
    set trimmable [expr {$old_lead < $skew_low && $new_lead > $skew_high}]
    if {$trimmable || abs($new_lead - $skew_target) < abs($old_lead - $skew_target)} {
      dict set useful_skew $macro [list $new_tap $flops]
    } else {
      $buffer_input disconnect
      $buffer_input connect [$block findNet $old_tap]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
# LEAD TRIM
# Taps lie about 0.6 ns apart on a branch, so the window often falls between two of them. An
# SRAM whose lead is still above the window takes buffers between its tap and its clock
# buffer, each worth about 0.1 ns at the slow corner, down to the target.
set trim_step 0.1e-9
set trimmed 0
dict for {macro entry} $useful_skew {
  lassign $entry tap flops
  set excess [expr {[measured_lead $macro $flops] - $skew_target}]
  if {$excess + $skew_target <= $skew_high} continue
  set clock_buffer [[[[[$block findInst $macro] findITerm A_CLK] getNet] getFirstOutput] getInst]
  set buffer_name [string map {\\ {}} [$clock_buffer getName]]
  lassign [$clock_buffer getLocation] x y
  while {$excess >= $trim_step / 2} {
    set input_net [get_full_name [get_nets -of_objects [get_pins $buffer_name/A]]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $input_net -load_pins [get_pins $buffer_name/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name jitter_trim -net_name jitter_trim_net
    set excess [expr {$excess - $trim_step}]
    incr trimmed
  }
}
puts "SRAM lead trim: $trimmed buffers"
if {$trimmed} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

dict for {macro entry} $useful_skew {
  lassign $entry tap flops
  set lead [measured_lead $macro $flops]
  dict set useful_skew $macro [list $tap [llength $flops] $lead]
  puts [format "%s: tap %s, %d interface flops, lead %.3f ns%s" $macro $tap [llength $flops] [expr {$lead * 1e9}] \
    [expr {$lead < $skew_low || $lead > $skew_high ? " (outside 0.5 to 0.8 ns)" : ""}]]
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $reports/8_cts_skew_before_repair.rpt
report_worst_slack -max -digits 3 > $reports/8_cts_before_repair.rpt
report_tns -digits 3 >> $reports/8_cts_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/8_cts_before_repair.rpt

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at the fast one. The
# strings of rebuffer cells that setup repair leaves are taken out at global route.
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/8_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/8_hold_fast.rpt
report_worst_slack -max -digits 3 > $reports/8_summary.rpt
report_tns -digits 3 >> $reports/8_summary.rpt
report_worst_slack -min -digits 3 >> $reports/8_summary.rpt
report_clock_skew -setup -digits 3 >> $reports/8_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt
report_design_area >> $reports/8_summary.rpt
set summary [open $reports/8_useful_skew.rpt w]
dict for {macro entry} $useful_skew {
  lassign $entry tap count lead
  puts $summary [format "%s  tap %s  flops %d  lead %.3f ns" $macro $tap $count [expr {$lead * 1e9}]]
}
close $summary

save_stage 8_cts
