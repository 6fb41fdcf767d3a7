source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco3"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco4"}]
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# PARASITICS
set ::env(EXTRACT_DB) $::env(BUILD_DIR)/$stage.odb
set ::env(EXTRACT_SPEF) $::env(BUILD_DIR)/${output}_input.spef
exec openroad -no_init -exit $::env(PROJECT_ROOT)/flow/extract.tcl > $::env(BUILD_DIR)/${output}_extract.log 2>@ stderr
read_corner_spefs $::env(EXTRACT_SPEF)
report_worst_slack -max -digits 3 > $reports/$output.rpt
report_tns -digits 3 >> $reports/$output.rpt
report_worst_slack -min -digits 3 >> $reports/$output.rpt

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# DESIGN RULES
# The third round's antenna repair reroutes nets after its design-rule repair, and a rerouted
# net can come out over a limit that no round measured (run clean-base: net4687, a 1,090 um net
# from g_channel[2].u_jb/fill_level[6]_reg to its north output buffer, 1.669 ns of slew against
# 1.5). This round repairs design rules once more, against the third round's extraction.
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20
set timing_floor_hold 0.02

# A net that repair leaves over its limit gets a stronger buffer as driver (run clean-base-2:
# fanout10838, sg13g2_buf_4, drove 280 fF and read 0.608 ns at two SRAMs' A_DIN[18], whose
# limit is 0.595 ns, through all three rounds).
foreach step {1 2} {
  set upsized {}
  tee -variable slew_report { report_check_types -max_slew -violators }
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set inst [[$net getFirstOutput] getInst]
    if {[dict exists $upsized [$inst getName]]} continue
    if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size] || $size >= 16} continue
    set stronger [expr {$size < 8 ? 8 : 16}]
    puts "  slew: $name, driver [$inst getName] from sg13g2_buf_$size to sg13g2_buf_$stronger"
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$stronger]
    dict set upsized [$inst getName] 1
  }
  if {![dict size $upsized]} break
}
set_case_analysis 0 [get_ports scan_mode]

# FANOUT
# A signal net that the repair leaves over Liberty's fanout limit of 8 (run release-4, narrow:
# g_channel[3].u_jb/_1641_/Y, sg13g2_nor2_2, drove 9 loads from the second round on, and
# repair_design reported it in each round and left it) keeps on its driver the loads with the
# least setup slack, and the others go behind buffers of 8 loads at most, each placed among its
# loads. Antenna diodes are no fanout, as sign-off counts them.
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $pin
  }
  if {[llength $loads] <= 8} continue
  set buffers 1
  while {8 - $buffers + 8 * $buffers < [llength $loads]} { incr buffers }
  set keyed {}
  foreach pin $loads {
    set name [string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]
    set slack [get_property [get_pins $name] slack_max]
    # in ns; a load on no timed path reads empty
    if {![string is double -strict $slack]} { set slack 1e9 }
    lappend keyed [list $slack $name $pin]
  }
  set keyed [lsort -real -index 0 $keyed]
  set kept [expr {8 - $buffers}]
  set moved [lsort -integer -index 0 [lmap entry [lrange $keyed $kept end] {
    list [lindex [[[lindex $entry 2] getInst] getLocation] 0] {*}$entry
  }]]
  set net_name [string map {\\ {}} [$net getName]]
  puts [format "  fanout: %s, %d loads; %d kept, least setup slack of the others %.3f ns" $net_name [llength $loads] $kept \
    [tcl::mathfunc::min {*}[lmap entry $moved { lindex $entry 1 }]]]
  for {set first 0} {$first < [llength $moved]} {incr first 8} {
    set group [lrange $moved $first [expr {$first + 7}]]
    set xs 0.0
    set ys 0.0
    foreach entry $group {
      lassign [[[lindex $entry 3] getInst] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins [get_pins [lmap entry $group { lindex $entry 2 }]] \
      -location [list [expr {$xs / [llength $group] / $dbu}] [expr {$ys / [llength $group] / $dbu}]] \
      -buffer_name fanout_split -net_name fanout_split_net
    incr fanout_buffers
  }
}
puts "Fanout: $fanout_buffers buffers inserted"

# NEW BUFFERS
# The buffers that this round's repair and the fanout step put in have no extracted wire, and
# the setup repair below reads their nets as pin loads alone (run release-4, base: fanout20343,
# sg13g2_buf_2, put in by this round's repair for fanout, drove 0.226 pF with 0.716 ns of slew
# at sign-off, and the path through it from u_control/register_access_reg to
# u_bridge.held_read_data[23] missed setup by 0.335 ns where the repair had read +0.065 ns).
# They are read on wires estimated from placement, and one whose output has less than
# 0.1 ns of setup slack goes one size up, to sg13g2_buf_16 at most; then the extraction is
# read again for what follows.
set new_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} { lappend new_buffers $inst }
}
if {[llength $new_buffers]} {
  estimate_parasitics -placement
  puts [format "New buffers: %d, worst setup slack on estimated wires %.3f ns" [llength $new_buffers] [expr {[sta::worst_slack_cmd max] * 1e9}]]
  foreach step {1 2 3} {
    set sized 0
    foreach inst $new_buffers {
      regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size
      if {$size >= 16} continue
      set slack [get_property [get_pins [string map {\\ {}} [$inst getName]]/X] slack_max]
      if {![string is double -strict $slack] || $slack >= 0.1} continue
      set stronger [dict get {1 2 2 4 4 8 8 16} $size]
      puts [format "  new buffer: %s, %.3f ns of slack, sg13g2_buf_%d to sg13g2_buf_%d" [$inst getName] $slack $size $stronger]
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$stronger]
      incr sized
    }
    if {!$sized} break
    estimate_parasitics -placement
  }
  puts [format "New buffers sized: worst setup slack on estimated wires %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  # the extraction still names the pins that the repair moved to new nets on their old nets;
  # OpenSTA skips each with a warning (STA-1651), one line per pin, left out of the log
  suppress_message STA 1651
  read_corner_spefs $::env(EXTRACT_SPEF)
  unsuppress_message STA 1651
}

# SETUP
# A setup miss that the third round leaves is repaired against its extraction, with the
# rounds' margin (run release-1: the third round, which only sizes, went from -0.213 to
# -0.114 ns at the enable of the clock gate g_channel[6].u_jb/_2807_, launched by
# u_port.write_first_reg 0.47 ns after the mean and captured 1.0 ns before it, and that miss
# reached sign-off). The repair sizes only, as the third round does: with buffers allowed it
# stopped on RSZ-0074 in run release-3 (net g_channel[6].u_jb/_1227_, whose global route
# reached one of its two pins after the third round's reroute). A round whose input meets
# setup is left as it is, so that a met outline keeps the cells and the utilization that the
# third round gave it.
set late_setup_input [sta::worst_slack_cmd max]
if {$late_setup_input < 0} {
  puts "Setup at the round's input: [format %.3f [expr {$late_setup_input * 1e9}]] ns; repairing"
  repair_timing -setup -setup_margin [expr {max($SETUP_SLACK_MARGIN, 0.05)}] -skip_pin_swap -repair_tns 100 \
    -skip_gate_cloning -sequence sizeup
  puts "Setup after repair, new nets unmeasured: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
}

# HOLD
# A hold miss that the third round's reroute leaves is repaired against its extraction, to a
# margin that leaves every met path as it is (run narrow-channels: pkt_rx_data[11] to
# u_ingress/rx_data[11]_reg, -0.038 ns here and -0.007 ns at sign-off).
repair_timing -hold -hold_margin $timing_floor_hold -skip_pin_swap

# LATE REGISTERS
# In shift every register is a port register, held within 0.6 ns of the mean, and the rounds'
# clock passes only delay early registers. A register later than the mean by more than
# late_bound is moved up its clock tree, by one of three edits: the register onto the input
# net of its clock buffer, the register onto the net one buffer higher, or its whole buffer
# onto that net. Each edit is judged before it is kept. A moved pin lengthens its new net, so
# an edit judged on no wire made things worse (run clean-base: 3 registers went from 0.563 to
# 0.633 ns after the mean, and 9 clock pins to 337.5 ps of slew). Every net is therefore
# estimated from placement before and after the edit, and the change in each register's
# arrival and clock-pin slew is added to its extracted figure.
source $::env(PROJECT_ROOT)/flow/clock_eco.tcl
set late_bound 0.55e-9           ;# shift limit 0.6 ns, less 0.05 for the step from estimate to extraction
set port_late_bound 0.45e-9      ;# func limit 0.5 ns at the registers on port paths, less the same
set clock_pin_slew_bound 0.14      ;# ns at the slow corner, as the clock passes use
clock_eco_report "Clock before the late round"

# Arrivals by pin, with each pin's clock noted for the score, and clock-pin slews by pin.
proc late_measure {} {
  set arrivals {}
  dict for {clock pins} [clock_eco_arrivals] {
    dict for {pin time} $pins {
      dict set arrivals $pin $time
      set ::late_clock($pin) $clock
    }
  }
  set slews {}
  foreach pin [sta::all_registers -clock_pins] { dict set slews $pin [get_property $pin slew_max] }
  return [list $arrivals $slews]
}

# Loads of a net other than antenna diodes, which Liberty's fanout limit leaves aside.
proc late_loads {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    if {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr loads
  }
  return $loads
}

proc late_sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc late_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Registers beyond the window and the worst deviation from their clock's mean, from the
# predicted arrivals, and the clock pins over the slew bound. The means are returned by clock.
proc late_score {arrivals slews} {
  global late_bound clock_pin_slew_bound
  set by_clock {}
  dict for {pin time} $arrivals { dict lappend by_clock $::late_clock($pin) $pin $time }
  set outside 0
  set worst 0.0
  set excess 0.0
  set means {}
  dict for {clock pairs} $by_clock {
    set times [dict values $pairs]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    foreach {pin time} $pairs {
      set deviation [expr {abs($time - $mean)}]
      if {$deviation > $::late_bound_of($pin)} {
        incr outside
        set excess [expr {$excess + $deviation - $::late_bound_of($pin)}]
      }
      set worst [expr {max($worst, $deviation)}]
    }
  }
  set slewed 0
  set slew_worst 0.0
  foreach slew [dict values $slews] {
    if {$slew > $clock_pin_slew_bound} { incr slewed }
    set slew_worst [expr {max($slew_worst, $slew)}]
  }
  return [list $outside $worst $slewed $slew_worst $means $excess]
}

# Predicted figures: the extracted ones plus the change between two placement estimates.
proc late_predict {extracted base now} {
  set predicted {}
  dict for {pin value} $extracted {
    if {[dict exists $now $pin] && [dict exists $base $pin]} {
      set value [expr {$value + [dict get $now $pin] - [dict get $base $pin]}]
    }
    dict set predicted $pin $value
  }
  return $predicted
}

proc late_apply {edits} {
  foreach edit $edits {
    lassign $edit pin from to
    $pin disconnect
    if {$to ne "NULL"} { $pin connect $to }
  }
}

proc late_undo {edits} {
  foreach edit [lreverse $edits] {
    lassign $edit pin from to
    $pin disconnect
    if {$from ne "NULL"} { $pin connect $from }
  }
}

# A buffer left with no load gives up its input, so that the net above no longer carries it.
proc late_release_empty {buffers} {
  set edits {}
  while {[llength $buffers]} {
    set buffer [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL" || [late_loads $output] != 0 || [llength [$output getITerms]] > 1} continue
    set input [$buffer findITerm A]
    set above [$input getNet]
    set edit [list $input $above NULL]
    late_apply [list $edit]
    lappend edits $edit
    # the buffer above may now drive nothing either
    if {$above ne "NULL" && [set driver [$above getFirstOutput]] ne "NULL" && [late_tree_buffer [$driver getInst]]} {
      lappend buffers [$driver getInst]
    }
  }
  return $edits
}

# Slack around each register, as extracted: hold and setup of the paths that it launches (Q)
# and of those that it captures (its other inputs), in ns.
proc late_register_slacks {} {
  set slacks {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set launch_hold 1e9
    set launch_setup 1e9
    set capture_hold 1e9
    set capture_setup 1e9
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "CLK"} continue
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold eq "" || $setup eq ""} continue
      if {[get_property $pin direction] eq "output"} {
        set launch_hold [expr {min($launch_hold, $hold)}]
        set launch_setup [expr {min($launch_setup, $setup)}]
      } else {
        set capture_hold [expr {min($capture_hold, $hold)}]
        set capture_setup [expr {min($capture_setup, $setup)}]
      }
    }
    dict set slacks $name [list $launch_hold $launch_setup $capture_hold $capture_setup]
  }
  return $slacks
}

# Paths of each named register as a flat list of kind, register at the other end (empty for a
# port) and slack in ns. Where a query returns its full count, a last entry with no register
# stands for the paths beyond it, at the largest slack read.
set pair_path_count 20
set pair_kinds {launch_hold -from min launch_setup -from max capture_hold -to min capture_setup -to max}
# The paths of one kind from or to a register cell, as register at the other end and slack.
proc late_read_paths {cell side delay args} {
  global pair_path_count
  set paths [find_timing_paths $side $cell {*}$args -path_delay $delay -group_path_count $pair_path_count \
    -endpoint_path_count $pair_path_count -sort_by_slack]
  set list {}
  set largest -1e9
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack > 1e6} continue
    set pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
    if {[catch {get_full_name [get_cells -of_objects $pin]} other]} { set other "" }
    lappend list $other $slack
    set largest [expr {max($largest, $slack)}]
  }
  if {[llength $paths] >= $pair_path_count} { lappend list "" $largest }
  return $list
}
proc late_register_pairs {names} {
  global pair_kinds
  set pairs {}
  foreach name $names {
    set cell [get_cells $name]
    set list {}
    foreach {kind side delay} $pair_kinds {
      foreach {other slack} [late_read_paths $cell $side $delay] { lappend list $kind $other $slack }
    }
    dict set pairs $name $list
  }
  return $pairs
}

proc late_get {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

# Worst slack of a register's paths once the registers in moves (name to ns since the
# extraction) have moved.
proc late_pair_worst {name moves} {
  global register_pairs
  set own [late_get $moves $name]
  set worst 1e9
  foreach {kind other slack} [dict get $register_pairs $name] {
    set theirs [expr {$other eq "" ? 0.0 : [late_get $moves $other]}]
    if {$kind in {launch_hold capture_setup}} {
      set value [expr {$slack + $own - $theirs}]
    } else {
      set value [expr {$slack - $own + $theirs}]
    }
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}

# Registers whose arrival an edit moves by more than 2 ps, with the move in ns, and whether
# every path through them keeps timing_floor of slack. An earlier clock takes the move off the
# hold of the paths that the register launches and off the setup of those that it captures; a
# later clock the other way round.
set timing_floor 0.02
proc late_timing_ok {before after} {
  global register_slacks register_pairs late_total_moves timing_floor
  set moves {}
  dict for {pin time} $after {
    set move [expr {($time - [dict get $before $pin]) * 1e9}]
    if {abs($move) <= 0.002} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $register_slacks $name]} continue
    dict set moves $name $move
  }
  set totals $late_total_moves
  dict for {name move} $moves { dict set totals $name [expr {[late_get $totals $name] + $move}] }
  set ok 1
  dict for {name move} $moves {
    if {[dict exists $register_pairs $name]} {
      set worst [late_pair_worst $name $totals]
    } else {
      lassign [dict get $register_slacks $name] launch_hold launch_setup capture_hold capture_setup
      if {$move < 0} {
        set worst [expr {min($launch_hold + $move, $capture_setup + $move)}]
      } else {
        set worst [expr {min($capture_hold - $move, $launch_setup - $move)}]
      }
    }
    if {$worst < $timing_floor} {
      puts [format "    %s would move %.3f ns, leaving %.3f ns of slack" $name $move $worst]
      set ok 0
    }
  }
  return [list $ok $moves]
}

set late_total_moves {}
proc late_update_slacks {moves} {
  global register_slacks late_total_moves
  dict for {name move} $moves {
    dict set late_total_moves $name [expr {[late_get $late_total_moves $name] + $move}]
    lassign [dict get $register_slacks $name] launch_hold launch_setup capture_hold capture_setup
    dict set register_slacks $name [list [expr {$launch_hold + $move}] [expr {$launch_setup - $move}] \
      [expr {$capture_hold - $move}] [expr {$capture_setup + $move}]]
  }
}

# A trial is better when neither count rises, and the counts fall or, equal, the worst
# deviation does.
proc late_better {trial current} {
  lassign $trial outside worst slewed slew_worst
  lassign $current current_outside current_worst current_slewed current_slew_worst
  if {$outside > $current_outside || $slewed > $current_slewed} { return 0 }
  # 2 ps of tolerance, since a net estimated again reads a little off where nothing changed
  if {$slew_worst > max($current_slew_worst, $::clock_pin_slew_bound) + 0.002} { return 0 }
  if {$worst > max($current_worst, $::late_bound) + 0.002e-9} { return 0 }
  if {$outside + $slewed < $current_outside + $current_slewed} { return 1 }
  if {$worst < $current_worst} { return 1 }
  # a net that stays outside the window but comes nearer it counts too, so that a register far
  # beyond it can step up the tree over several nets (run narrow-channels: 0.6 to 1.0 ns late)
  return [expr {[lindex $trial 5] < [lindex $current 5] - 0.01e-9}]
}

# A slow net's loads over the slew bound are split off to a buffer of their own, placed among
# them. Returns the buffer.
proc late_split {net pins} {
  global clock_eco_driver
  set loads [lmap pin $pins { late_sta_pin $pin }]
  insert_buffer -buffer_cell $clock_eco_driver -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
    -load_pins $loads -location [clock_eco_location [lmap pin $pins { $pin getInst }]] \
    -buffer_name clock_eco -net_name clock_eco_net
  return [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
}

proc late_unsplit {buffer net} {
  set split_net [[$buffer findITerm X] getNet]
  foreach pin [$split_net getITerms] {
    if {[$pin getInst] eq $buffer} continue
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $split_net
}

# A slow net whose loads lie in two groups far apart gets a clone of its buffer: a second cell
# of the same kind on the same input net, among the far group, while the buffer moves among the
# near one. Every register keeps one buffer stage, so that its arrival moves by a wire's delay
# where a split adds a stage (run release-4, narrow: clock_eco22242, sg13g2_buf_16, drove two
# registers of channel 5's jitter buffer and two of its line slice 1,370 um apart, 0.222 ns of
# slew at the slow corner; moved among them it left 0.190 ns, and each split delayed the
# registers by 0.16 ns or more and broke hold). The net's antenna diodes, placed along its old
# route, each go with the nearer group. They were first taken off the net and deleted, and the
# antenna repair after the reroute crashed with signal 11 in RepairAntennas::setDiodeLoc, in
# dbInst::getBBox (run release-5, base, where clones took 8 diodes off; the narrow outline, with
# 3, did not crash, nor did a trial that took 12 off); the cause was not found, and a deleted
# cell that the router still held is only a guess. No cell is deleted since; this version was
# not yet run. The clone may also be fed one buffer higher, from
# the input net of the buffer that drives the buffer's input, which takes a stage's delay off its
# group: the buffers above such a net are often a delay chain stacked at one spot, and a clone
# fed beside its buffer delayed its group by 0.13 to 0.33 ns through the longer input wire, and
# broke hold or the window (trial of this round on release-4's third-round databases). Returns the groups, split at the widest gap along
# the longer side of the loads' box, and the gap in um.
proc late_clone_groups {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $pin
  }
  if {[llength $loads] < 2} { return {} }
  set xs [lmap pin $loads { lindex [[$pin getInst] getLocation] 0 }]
  set ys [lmap pin $loads { lindex [[$pin getInst] getLocation] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap pin $loads { list [lindex [[$pin getInst] getLocation] $axis] $pin }]]
  set gap -1
  set cut 1
  for {set i 1} {$i < [llength $keyed]} {incr i} {
    set width [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
    if {$width > $gap} { set gap $width; set cut $i }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] { lindex $entry 1 }] \
    [lmap entry [lrange $keyed $cut end] { lindex $entry 1 }] [expr {$gap / double($dbu)}]]
}

# Applies a clone: the buffer among the pins near, its clone among the pins far. Returns the
# clone, the buffer's old place and the antenna diodes moved to the clone's net.
proc late_clone {net near far {input ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[$net getFirstOutput] getInst]
  if {$input eq ""} { set input [[$driver findITerm A] getNet] }
  set index 0
  while {[$block findInst clock_clone$index] ne "NULL" || [$block findNet clock_clone_net$index] ne "NULL"} { incr index }
  set clone [odb::dbInst_create $block [$driver getMaster] clock_clone$index]
  set clone_net [odb::dbNet_create $block clock_clone_net$index]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm X] connect $clone_net
  foreach pin $far {
    $pin disconnect
    $pin connect $clone_net
  }
  lassign [clock_eco_location [lmap pin $far { $pin getInst }]] x y
  lassign [clock_eco_location [lmap pin $near { $pin getInst }]] near_x near_y
  set diodes {}
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [lmap coordinate [[$pin getInst] getLocation] { expr {$coordinate / double($dbu)} }] diode_x diode_y
    if {hypot($diode_x - $x, $diode_y - $y) >= hypot($diode_x - $near_x, $diode_y - $near_y)} continue
    $pin disconnect
    $pin connect $clone_net
    lappend diodes $pin
  }
  $clone setOrient [$driver getOrient]
  $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $clone setPlacementStatus PLACED
  set old_place [$driver getLocation]
  lassign [clock_eco_location [lmap pin $near { $pin getInst }]] x y
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  return [list $clone $old_place $diodes]
}

# The split's undo takes every load of the clone's net back, its diodes too.
proc late_unclone {net clone old_place diodes} {
  late_unsplit $clone $net
  [[$net getFirstOutput] getInst] setLocation {*}$old_place
}

# Slack is read before the first estimate replaces the extraction.
set register_slacks [late_register_slacks]
lassign [late_measure] extracted_arrivals extracted_slews

# Registers on a clock net that holds a register more than 0.3 ns after its clock's mean get
# their paths by the register at the other end, so that a path whose two registers move
# together keeps its slack (run narrow-channels: a channel sequencer's state register launched
# its own D input with 0.268 ns of hold, which barred every edit of its net).
set clock_sums {}
set clock_counts {}
dict for {pin arrival} $extracted_arrivals {
  dict incr clock_counts $::late_clock($pin)
  dict set clock_sums $::late_clock($pin) [expr {[late_get $clock_sums $::late_clock($pin)] + $arrival}]
}
set paired_nets {}
dict for {pin arrival} $extracted_arrivals {
  set clock $::late_clock($pin)
  if {$arrival - [dict get $clock_sums $clock] / [dict get $clock_counts $clock] <= 0.3e-9} continue
  dict set paired_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
}
set paired {}
dict for {net_name unused} $paired_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[dict exists $register_slacks $name]} { dict set paired $name 1 }
  }
}
set register_pairs [late_register_pairs [dict keys $paired]]
puts "Registers read path by path: [dict size $register_pairs] on [dict size $paired_nets] clock nets"

# Registers on port paths in func, which sign-off holds within 0.5 ns of the mean (run
# clean-base-2: u_ingress/rx_data[8]_reg 0.506 ns after it, once no edit had moved it): those
# that an input port feeds or that drive an output port, scan_en left out, as the own clock
# report finds them.
set port_cells {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_name $port }] $SCAN_ENABLE_PORT]
foreach pin [concat [get_fanout -from [get_ports $inputs] -flat -endpoints_only] \
    [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  dict set port_cells [get_full_name $cell] 1
}
dict for {pin time} $extracted_arrivals {
  set ::late_bound_of($pin) [expr {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]] ? $port_late_bound : $late_bound}]
}
puts "Registers on port paths: [dict size $port_cells]"

# LATE UNITS
# Units whose registers the earlier rounds' chains made late are moved together. The clock
# passes delay a unit's early branches with chains of delay cells, and when the tree around
# them changes in a later round the chains can overshoot: in run release-5, base, the registers
# of the serializers of channels 4 and 5 sat behind chains of three sg13g2_dlygate4sd3_1 on a
# dozen clock gates, 0.55 to 0.69 ns after the mean. Their registers talk to each other, so
# every edit of one net above broke hold against the nets beside it (0.2 to 1.9 ns), and so did
# a shorter delay cell in one chain alone. Here one delay cell of every chain above the late
# units' registers takes a shorter master, all together, judged on estimates as the edits below
# are, with its timing read corner by corner. Only a chain
# cell whose registers all belong to those units is taken: a chain on the trunk also delays
# other units (a first version took one above u_ingress). A unit that holds an SRAM keeps its
# chains, since they set the SRAM's lead.
proc late_chain_cell {net} {
  # the delay cell nearest the registers on the way up from a leaf net, or ""
  for {set step 0} {$step < 40} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![late_tree_buffer [$driver getInst]]} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
# names of the registers below a tree cell
proc late_registers_below {inst} {
  set names {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      if {[late_tree_buffer $load]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[[$load getMaster] getName] ne "sg13g2_antennanp"} {
        lappend names [string map {\\ {}} [$load getName]]
      }
    }
  }
  return $names
}
proc late_unit_of {name} {
  set slash [string last / $name]
  return [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : ""}]
}
set means [lindex [late_score $extracted_arrivals $extracted_slews] 4]
set delay_rank {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set late_units {}
dict for {pin arrival} $extracted_arrivals {
  if {$arrival - [dict get $means $::late_clock($pin)] <= $::late_bound_of($pin)} continue
  set unit [late_unit_of [get_full_name [get_cells -of_objects $pin]]]
  if {$unit ne ""} { dict set late_units $unit 1 }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set unit [late_unit_of [string map {\\ {}} [$inst getName]]]
  if {[dict exists $late_units $unit]} {
    puts "  units: $unit is late, holds an SRAM and keeps its chains"
    dict unset late_units $unit
  }
}
set cells {}
set registers 0
set bare 0
dict for {pin arrival} $extracted_arrivals {
  if {![dict exists $late_units [late_unit_of [get_full_name [get_cells -of_objects $pin]]]]} continue
  incr registers
  set cell [late_chain_cell [[sta::sta_to_db_pin $pin] getNet]]
  if {$cell ne "" && ![dict exists $cells [$cell getName]]} {
    set inside 1
    foreach name [late_registers_below $cell] {
      if {![dict exists $late_units [late_unit_of $name]]} { set inside 0; break }
    }
    dict set cells [$cell getName] [expr {$inside ? $cell : ""}]
  }
  if {$cell eq "" || [dict get $cells [$cell getName]] eq ""} { incr bare }
}
set chain_cells {}
dict for {name cell} $cells { if {$cell ne ""} { dict set chain_cells $name $cell } }
# The edit is judged corner by corner. The other edits take the slow corner's move against
# the worst slack of either corner, which is safe for a move of one net; here a few hundred
# registers move by 0.3 ns at the slow corner and about half that at the fast one, and that rule
# read every hold path from the serializers into their jitter buffers as broken (run release-5's
# third-round databases, base: up to -0.101 ns at g_channel[4].u_serializer/active_q_reg, whose
# worst hold, 0.123 ns, is at the fast corner). Each register that the edit moves is read path by
# path at each corner, and every path keeps timing_floor there once both its registers have
# moved by their own estimated change at that corner.
proc late_corner_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow] && [dict exists $corners fast]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] [list [dict get $corners slow] [dict get $corners fast]]
      }
    }
  }
  return $found
}
set corner_pairs {}
proc late_corner_paths {name} {
  global corner_pairs pair_kinds
  if {[dict exists $corner_pairs $name]} { return [dict get $corner_pairs $name] }
  set cell [get_cells $name]
  set list {}
  foreach corner {slow fast} {
    foreach {kind side delay} $pair_kinds {
      foreach {other slack} [late_read_paths $cell $side $delay -corner $corner] { lappend list $corner $kind $other $slack }
    }
  }
  dict set corner_pairs $name $list
  return $list
}
# moves: name to {slow fast} in ns. Returns whether every path keeps the floor, printing the
# registers that do not.
proc late_corner_ok {moves} {
  global timing_floor
  set ok 1
  global corner_pairs register_slacks
  dict for {name move} $moves {
    set worst 1e9
    set where ""
    if {![dict exists $corner_pairs $name]} {
      # a register outside the units, moved by the estimate alone: judged as the other edits
      # judge a register that they move, its slow move against either corner's worst slack
      if {![dict exists $register_slacks $name]} continue
      lassign [dict get $register_slacks $name] launch_hold launch_setup capture_hold capture_setup
      set slow [lindex $move 0]
      set worst [expr {$slow < 0 ? min($launch_hold + $slow, $capture_setup + $slow) : min($capture_hold - $slow, $launch_setup - $slow)}]
      set where "either corner"
    }
    foreach {corner kind other slack} [expr {[dict exists $corner_pairs $name] ? [dict get $corner_pairs $name] : {}}] {
      set index [expr {$corner eq "slow" ? 0 : 1}]
      set own [lindex $move $index]
      set theirs [expr {$other ne "" && [dict exists $moves $other] ? [lindex [dict get $moves $other] $index] : 0.0}]
      if {$kind in {launch_hold capture_setup}} {
        set value [expr {$slack + $own - $theirs}]
      } else {
        set value [expr {$slack - $own + $theirs}]
      }
      if {$value < $worst} { set worst $value; set where "$corner $kind" }
    }
    if {$worst < $timing_floor} {
      puts [format "    %s would move %.3f ns (slow) and %.3f ns (fast), leaving %.3f ns of slack (%s)" $name \
        [lindex $move 0] [lindex $move 1] $worst $where]
      set ok 0
    }
  }
  return $ok
}
set chain_cells {}
dict for {name cell} $cells { if {$cell ne ""} { dict set chain_cells $name $cell } }
puts "Late units: [dict keys $late_units]; $registers registers, $bare behind no chain of their own, [dict size $chain_cells] chain cells"
# the registers of the units are read path by path on the extraction, before the first estimate
if {[dict size $chain_cells]} {
  dict for {pin arrival} $extracted_arrivals {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $late_units [late_unit_of $name]]} { late_corner_paths $name }
  }
  puts "Registers of the late units read path by path at each corner: [dict size $corner_pairs]"
}
estimate_parasitics -placement
lassign [late_measure] base_arrivals base_slews
set score [late_score $extracted_arrivals $extracted_slews]
puts [format "Late round start: %d registers outside %.2f ns of the mean, worst %.3f ns; %d clock pins over %.2f ns, worst %.3f ns" \
  [lindex $score 0] [expr {$late_bound * 1e9}] [expr {[lindex $score 1] * 1e9}] [lindex $score 2] $clock_pin_slew_bound [lindex $score 3]]

# Trial of an edit: applied by the script apply, measured on fresh estimates, taken back by
# the script undo. Returns the predicted score, the register moves, and whether timing holds.
proc late_trial {apply undo} {
  global extracted_arrivals extracted_slews base_arrivals base_slews
  uplevel 1 $apply
  estimate_parasitics -placement
  lassign [late_measure] now_arrivals now_slews
  set arrivals [late_predict $extracted_arrivals $base_arrivals $now_arrivals]
  set trial [late_score $arrivals [late_predict $extracted_slews $base_slews $now_slews]]
  lassign [late_timing_ok $extracted_arrivals $arrivals] timing moves
  uplevel 1 $undo
  # estimated again, or the next insertion stops on the undone edit's estimates (EST-0104)
  estimate_parasitics -placement
  return [list $trial $moves $timing]
}

# Keeps an edit: applies it again and makes its estimates the new base.
proc late_keep {apply moves trial} {
  global extracted_arrivals extracted_slews base_arrivals base_slews score
  uplevel 1 $apply
  estimate_parasitics -placement
  lassign [late_measure] now_arrivals now_slews
  set extracted_arrivals [late_predict $extracted_arrivals $base_arrivals $now_arrivals]
  set extracted_slews [late_predict $extracted_slews $base_slews $now_slews]
  set base_arrivals $now_arrivals
  set base_slews $now_slews
  late_update_slacks $moves
  set score $trial
}

proc late_format {trial} {
  format "%d outside, worst %.3f ns, %.3f ns beyond; %d slewed, worst %.3f ns" [lindex $trial 0] [expr {[lindex $trial 1] * 1e9}] \
    [expr {[lindex $trial 5] * 1e9}] [lindex $trial 2] [lindex $trial 3]
}

set means [lindex $score 4]
set best {}
set best_score $score
if {[dict size $chain_cells]} { set corner_base [late_corner_arrivals] }
foreach target [lrange $delay_rank 0 end-1] {
  set swaps {}
  dict for {name cell} $chain_cells {
    set master [$cell getMaster]
    if {[lsearch -exact $delay_rank [$master getName]] > [lsearch -exact $delay_rank $target]} {
      lappend swaps $cell $master [[ord::get_db] findMaster $target]
    }
  }
  if {![llength $swaps]} continue
  foreach {cell from to} $swaps { $cell swapMaster $to }
  estimate_parasitics -placement
  lassign [late_measure] now_arrivals now_slews
  set trial [late_score [late_predict $extracted_arrivals $base_arrivals $now_arrivals] \
    [late_predict $extracted_slews $base_slews $now_slews]]
  set corner_moves {}
  set moves {}
  dict for {name times} [late_corner_arrivals] {
    if {![dict exists $corner_base $name]} continue
    set slow [expr {([lindex $times 0] - [lindex [dict get $corner_base $name] 0]) * 1e9}]
    set fast [expr {([lindex $times 1] - [lindex [dict get $corner_base $name] 1]) * 1e9}]
    if {abs($slow) <= 0.002 && abs($fast) <= 0.002} continue
    dict set corner_moves $name [list $slow $fast]
    if {[dict exists $register_slacks $name]} { dict set moves $name $slow }
  }
  foreach {cell from to} $swaps { $cell swapMaster $from }
  estimate_parasitics -placement
  # the paths were read on the extraction, before the first estimate
  set timing [late_corner_ok $corner_moves]
  puts [format "  units: %d chain cells as %s, %d registers moved: %s%s" [expr {[llength $swaps] / 3}] $target \
    [dict size $corner_moves] [late_format $trial] [expr {$timing ? {} : {; breaks timing}}]]
  if {!$timing || ![late_better $trial $best_score]} continue
  set best [list $swaps $moves $target]
  set best_score $trial
}
if {[llength $best]} {
  lassign $best swaps moves target
  late_keep {
    foreach {cell from to} $swaps { $cell swapMaster $to }
  } $moves $best_score
  set means [lindex $score 4]
  puts "  units: kept [expr {[llength $swaps] / 3}] chain cells as $target"
} elseif {[dict size $chain_cells]} {
  puts "  units: no edit kept"
}

# The edits of late registers below count a clock pin as slow over 0.16 ns at the slow corner,
# as the single-register moves always did: about 120 ps at the typical corner, where sign-off
# holds 150 ps (run release-5, narrow: a pin predicted at 0.213 ns read 160.2 ps there). The
# round's 0.14 ns (about 105 ps) refused edits that bring late registers into the window for
# a pin that sign-off would pass. It did not decide channel 6 of the narrow outline: the move
# that would bring all its late registers in, those of clock_eco_net22438 onto the input net
# of clock_eco21207, adds 4 pins over 0.16 ns as well (trial on release-5's third-round
# database). The slow clock pins' own section below keeps 0.14 ns.
set rounds_slew_bound $clock_pin_slew_bound
set target_slew_bound [expr {$clock_pin_slew_bound - 0.01}]
set clock_pin_slew_bound 0.16
set score [late_score $extracted_arrivals $extracted_slews]

# late registers by clock net
set late_nets {}
dict for {pin arrival} $extracted_arrivals {
  if {$arrival - [dict get $means $::late_clock($pin)] <= $::late_bound_of($pin)} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend late_nets [[$iterm getNet] getName] $iterm
}

set moved {}
set rerouted {}
set emptied {}
set added {}
dict for {net_name iterms} $late_nets {
  set net [$block findNet $net_name]
  # an edit above, such as the late units', may have brought the net into the window already
  set means [lindex $score 4]
  set beyond 0
  foreach iterm $iterms {
    set pin [late_sta_pin $iterm]
    if {[dict get $extracted_arrivals $pin] - [dict get $means $::late_clock($pin)] > $::late_bound_of($pin)} { incr beyond }
  }
  if {!$beyond} {
    puts "  late: $net_name, [llength $iterms] registers, now within the window"
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![late_tree_buffer [$driver getInst]]} {
    puts "  late: $net_name, [llength $iterms] registers, driven by no tree buffer, left as it is"
    continue
  }
  # Every edit here moves the registers earlier, by at least what brings the latest into the
  # window; a net whose paths have less slack than that is left as it is.
  set needed 0.0
  foreach iterm $iterms {
    set pin [late_sta_pin $iterm]
    set excess [expr {([dict get $extracted_arrivals $pin] - [dict get $means $::late_clock($pin)] - $::late_bound_of($pin)) * 1e9}]
    set needed [expr {max($needed, $excess)}]
  }
  set totals $late_total_moves
  foreach iterm $iterms {
    set name [get_full_name [get_cells -of_objects [late_sta_pin $iterm]]]
    dict set totals $name [expr {[late_get $totals $name] - $needed}]
  }
  set room 1e9
  foreach iterm $iterms {
    set name [get_full_name [get_cells -of_objects [late_sta_pin $iterm]]]
    if {[dict exists $register_pairs $name]} {
      set room [expr {min($room, [late_pair_worst $name $totals] + $needed)}]
    } else {
      lassign [dict get $register_slacks $name] launch_hold launch_setup capture_hold capture_setup
      set room [expr {min($room, $launch_hold, $capture_setup)}]
    }
  }
  # A net whose paths lack the slack for the whole move may still come part of the way.
  if {$room - min($needed, 0.1) < $timing_floor} {
    puts [format "  late: %s, %d registers, %.3f ns to move with %.3f ns of slack, left as it is" $net_name [llength $iterms] $needed $room]
    continue
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  set candidates {}
  if {[late_loads $parent] + [llength $iterms] <= 8} {
    lappend candidates [list "registers ahead of [$buffer getName]" [lmap pin $iterms { list $pin $net $parent }] $buffer]
  }
  set upper_driver [$parent getFirstOutput]
  if {$upper_driver ne "NULL" && [late_tree_buffer [$upper_driver getInst]]} {
    set upper [$upper_driver getInst]
    set grandparent [[$upper findITerm A] getNet]
    set room [expr {8 - [late_loads $grandparent]}]
    if {[llength $iterms] <= $room} {
      lappend candidates [list "registers ahead of [$upper getName]" [lmap pin $iterms { list $pin $net $grandparent }] $buffer]
    }
    if {$room >= 1} {
      set input [$buffer findITerm A]
      lappend candidates [list "[$buffer getName] ahead of [$upper getName]" [list [list $input $parent $grandparent]] $upper]
    }
    # further up a chain of tree buffers, each buffer of which the chain left with one load
    # (run narrow-channels: seven buffers of the clock passes, 1.15 ns, above late registers)
    set ancestor $upper
    for {set level 3} {$level <= 8} {incr level} {
      set above [[[$ancestor findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL" || ![late_tree_buffer [$above getInst]]} break
      set ancestor [$above getInst]
      set target [[$ancestor findITerm A] getNet]
      if {[late_loads $target] >= 8} continue
      lappend candidates [list "[$buffer getName] ahead of [$ancestor getName]" [list [list [$buffer findITerm A] $parent $target]] $upper]
    }
  }
  # A register that a chain of the earlier rounds made late takes a shorter delay cell in the
  # chain instead, since stepping past a whole delay cell moves it about 0.6 ns (run
  # clean-base-2: g_channel[2].u_serializer/fifo_byte[0][0]_reg, 0.713 ns, which broke hold).
  for {set cell $buffer} {$cell ne ""} {} {
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_dlygate4sd([23])_1$} $master -> delay]} {
      for {set shorter [expr {$delay - 1}]} {$shorter >= 1} {incr shorter -1} {
        lappend candidates [list "[$cell getName] as sg13g2_dlygate4sd${shorter}_1" swap \
          [[ord::get_db] findMaster sg13g2_dlygate4sd${shorter}_1] $cell]
      }
      lappend candidates [list "[$cell getName] as sg13g2_buf_2" swap [[ord::get_db] findMaster sg13g2_buf_2] $cell]
    }
    set above [[[$cell findITerm A] getNet] getFirstOutput]
    set cell [expr {$above ne "NULL" && [late_tree_buffer [$above getInst]] && $cell eq $buffer ? [$above getInst] : ""}]
  }
  set best {}
  set best_score $score
  foreach candidate $candidates {
    lassign $candidate label edits freed
    if {$edits eq "swap"} {
      lassign $candidate label kind swap_master swap_cell
      set swap_original [$swap_cell getMaster]
      lassign [late_trial { $swap_cell swapMaster $swap_master } { $swap_cell swapMaster $swap_original }] trial moves timing
      puts "  late: $net_name, $label: [late_format $trial][expr {$timing ? {} : {; breaks timing}}]"
      if {!$timing || ![late_better $trial $best_score]} continue
      set best [list $candidate $moves]
      set best_score $trial
      continue
    }
    lassign [late_trial {
      late_apply $edits
      set released [late_release_empty [list $freed]]
    } {
      late_undo [concat $edits $released]
    }] trial moves timing
    puts "  late: $net_name, $label: [late_format $trial][expr {$timing ? {} : {; breaks timing}}]"
    if {!$timing || ![late_better $trial $best_score]} continue
    set best [list $candidate $moves]
    set best_score $trial
  }
  if {![llength $best]} {
    puts "  late: $net_name, [llength $iterms] registers, no edit kept"
    estimate_parasitics -placement
    continue
  }
  lassign $best candidate moves
  lassign $candidate label edits freed
  if {$edits eq "swap"} {
    lassign $candidate label kind swap_master swap_cell
    late_keep { $swap_cell swapMaster $swap_master } $moves $best_score
    puts "  late: $net_name, kept $label"
    continue
  }
  late_keep {
    late_apply $edits
    set released [late_release_empty [list $freed]]
  } $moves $best_score
  foreach edit [concat $edits $released] {
    lassign $edit pin from to
    dict set moved [[$pin getInst] getName] 1
    foreach changed [list $from $to] {
      if {$changed ne "NULL"} { dict set rerouted [$changed getName] 1 }
    }
  }
  foreach edit $released { dict set emptied [[[lindex $edit 0] getInst] getName] 1 }
  puts "  late: $net_name, kept $label"
}

# LATE REGISTERS ALONE
# The edits above move every late register of a net together, and the smallest of them moves
# it by a whole tree buffer. The output registers of the serializers of channels 4 and 5 were
# left 0.56 ns after the mean in func (run release-3), because each of those edits took them
# 0.3 ns or more earlier together with the registers beside them, whose paths lacked the
# slack. A register still late is therefore tried alone on each nearby leaf net that hangs
# from the same clock gate or port, arrives earlier and has a load to spare, and the best such
# move is kept, judged as the edits above. A register with a slow clock pin is tried the same
# way on nets that arrive within 0.1 ns of it and are not slow themselves (run release-3,
# narrow: three pins of channel 5's jitter buffer at 174.9 ps on a buffer that also drives its
# line slice, where every split broke hold).
set single_reach 120.0          ;# um from the register to the nearest load of the new net

# The net that a leaf net's tree buffers hang from: a clock gate's output or the clock port's.
proc late_branch_root {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![late_tree_buffer [$driver getInst]]} { return [$net getName] }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Leaf nets of the tree: root, loads, and the register clock pins on them.
set leaf_nets {}
set leaf_root {}
dict for {pin arrival} $extracted_arrivals {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set name [$net getName]
  if {![dict exists $leaf_root $name]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![late_tree_buffer [$driver getInst]]} {
      dict set leaf_root $name ""
    } else {
      dict set leaf_root $name [late_branch_root $net]
    }
  }
  if {[dict get $leaf_root $name] ne ""} { dict lappend leaf_nets $name $pin }
}
set means [lindex $score 4]
set still_late {}
dict for {pin arrival} $extracted_arrivals {
  set excess [expr {$arrival - [dict get $means $::late_clock($pin)] - $::late_bound_of($pin)}]
  if {$excess > 0} { lappend still_late [list $pin $excess] }
}
set slow_alone {}
dict for {pin slew} $extracted_slews {
  if {$slew <= $rounds_slew_bound || ![dict exists $extracted_arrivals $pin]} continue
  if {[lsearch -exact -index 0 $still_late $pin] >= 0} continue
  lappend slow_alone [list $pin 0.0]
}
puts "Registers late after the net edits: [llength $still_late], with slow clock pins: [llength $slow_alone]"

# A move adds a load to a net that may have no slow pin yet, and judged against 0.14 ns almost
# every move of a serializer's output register added one or two slow pins (run release-3 with
# this section, base). These moves are judged against 0.16 ns, which reads about 120 ps at the
# typical corner where sign-off's limit of 150 ps applies; a slow pin that they move must
# land on a net with no pin over 0.13 ns.
set score [late_score $extracted_arrivals $extracted_slews]
set dbu [$block getDbUnitsPerMicron]
foreach entry [concat [lsort -real -decreasing -index 1 $still_late] $slow_alone] {
  lassign $entry pin excess
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  if {![dict exists $leaf_root [$old_net getName]] || [late_loads $old_net] <= 1} continue
  set root [dict get $leaf_root [$old_net getName]]
  if {$root eq ""} continue
  set arrival [dict get $extracted_arrivals $pin]
  lassign [[$iterm getInst] getLocation] x y
  set choices {}
  dict for {name pins} $leaf_nets {
    if {$name eq [$old_net getName] || [dict get $leaf_root $name] ne $root || ![llength $pins]} continue
    set net [$block findNet $name]
    if {[late_loads $net] >= 8} continue
    set earlier [expr {$arrival - [tcl::mathop::+ {*}[lmap other $pins { dict get $extracted_arrivals $other }]] / [llength $pins]}]
    if {$excess > 0} {
      if {$earlier < 0.03e-9 || $earlier > $excess + 0.25e-9} continue
    } else {
      if {abs($earlier) > 0.1e-9} continue
      if {[tcl::mathfunc::max {*}[lmap other $pins { late_get $extracted_slews $other }]] > $target_slew_bound} continue
    }
    set distance 1e9
    foreach other $pins {
      lassign [[[sta::sta_to_db_pin $other] getInst] getLocation] ox oy
      set distance [expr {min($distance, (abs($ox - $x) + abs($oy - $y)) / double($dbu))}]
    }
    if {$distance > $single_reach} continue
    lappend choices [list $net $distance $earlier]
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![llength $choices]} {
    puts [format "  alone: %s, %.3f ns beyond, no nearby net of its branch to try" $name [expr {$excess * 1e9}]]
    continue
  }
  set best {}
  set best_score $score
  foreach choice [lrange [lsort -real -index 1 $choices] 0 5] {
    lassign $choice net distance earlier
    set edits [list [list $iterm $old_net $net]]
    # The new net's driver also one size up, since a load added to a net that was near the
    # bound made its other pins slow (run release-3 with this section, base: three serializer
    # registers onto clock_eco_net19845 raised the slow pins from 6 to 9).
    set driver [[$net getFirstOutput] getInst]
    set driver_master [$driver getMaster]
    set variants [list ""]
    if {[regexp {^sg13g2_buf_(\d+)$} [$driver_master getName] -> size] && $size < 16} {
      lappend variants [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
    }
    # A delay cell drives little, so the register also gets a buffer of its own on that net
    # (run release-3 with this section, base: the only nets near the serializers of channels 4
    # and 5 that arrive early enough are driven by sg13g2_dlygate4sd3_1).
    if {[string match sg13g2_dlygate* [$driver_master getName]]} { lappend variants split }
    foreach variant $variants {
      if {$variant eq ""} {
        lassign [late_trial { late_apply $edits } { late_undo $edits }] trial moves timing
        set label ""
      } elseif {$variant eq "split"} {
        # estimated between the two edits, or the insertion stops on stale estimates (EST-0104)
        lassign [late_trial {
          late_apply $edits
          estimate_parasitics -placement
          set split [late_split $net [list $iterm]]
        } {
          late_unsplit $split $net
          late_undo $edits
        }] trial moves timing
        set label ", split off to a buffer of its own"
      } else {
        lassign [late_trial {
          late_apply $edits
          $driver swapMaster $variant
        } {
          $driver swapMaster $driver_master
          late_undo $edits
        }] trial moves timing
        set label ", [$driver getName] as [$variant getName]"
      }
      puts [format "  alone: %s onto %s (%.0f um, %.3f ns earlier)%s: %s%s" $name [$net getName] $distance [expr {$earlier * 1e9}] \
        $label [late_format $trial] [expr {$timing ? {} : {; breaks timing}}]]
      if {!$timing || ![late_better $trial $best_score]} continue
      set best [list $edits $moves $driver $variant $label]
      set best_score $trial
    }
  }
  if {![llength $best]} continue
  lassign $best edits moves driver variant label
  late_keep {
    late_apply $edits
    if {$variant eq "split"} {
      estimate_parasitics -placement
      set split [late_split $net [list $iterm]]
    } elseif {$variant ne ""} {
      $driver swapMaster $variant
    }
  } $moves $best_score
  lassign [lindex $edits 0] moved_pin from to
  dict set moved [[$moved_pin getInst] getName] 1
  dict set rerouted [$from getName] 1
  dict set rerouted [$to getName] 1
  if {$variant eq "split"} {
    # the new buffer's net joins the leaf nets, so that the next late register can share it
    set to [[$split findITerm X] getNet]
    dict set added [$split getName] 1
    dict set rerouted [$to getName] 1
    dict set leaf_root [$to getName] [dict get $leaf_root [$from getName]]
    dict set leaf_nets [$to getName] {}
  }
  dict set leaf_nets [$to getName] [concat [dict get $leaf_nets [$to getName]] [list $pin]]
  dict set leaf_nets [$from getName] [lsearch -all -inline -not -exact [dict get $leaf_nets [$from getName]] $pin]
  set means [lindex $score 4]
  puts "  alone: $name, kept the move onto [$to getName]$label"
}
set clock_pin_slew_bound $rounds_slew_bound
set score [late_score $extracted_arrivals $extracted_slews]

# SLOW CLOCK PINS
# The third round only sizes, so a net whose driver is already the largest buffer keeps its slow
# pins (run clean-base-2: g_channel[5].u_jb/u_slot_state.open_accepted_reg at 0.252 ns, slow
# corner, on an 8-load net of sg13g2_buf_16). The pins over the bound are split off to a buffer
# placed among them, judged as the edits above.
set slow_nets {}
set relocated {}
dict for {pin slew} $extracted_slews {
  if {$slew <= $clock_pin_slew_bound} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_nets [[$iterm getNet] getName] $iterm
}
dict for {net_name iterms} $slow_nets {
  set net [$block findNet $net_name]
  # First the net's buffer is moved to the middle of its loads, which shortens the longest
  # wire and adds no cell; then the slow pins are split off.
  set driver [$net getFirstOutput]
  set fallback {}
  if {$driver ne "NULL" && [late_tree_buffer [$driver getInst]]} {
    set mover [$driver getInst]
    set old_place [$mover getLocation]
    set loads {}
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} { lappend loads [$pin getInst] }
    }
    set dbu [$block getDbUnitsPerMicron]
    set new_place [lmap coordinate [clock_eco_location $loads] { expr {round($coordinate * $dbu)} }]
    lassign [late_trial { $mover setLocation {*}$new_place } { $mover setLocation {*}$old_place }] trial moves timing
    puts "  slew: $net_name, [$mover getName] moved among its loads: [late_format $trial][expr {$timing ? {} : {; breaks timing}}]"
    # kept only if it mends every slow pin of the net: a move that mends some leaves the split
    # below with a worse net (run clean-base-2: clock_eco19702 moved, 0.252 ns to 0.249 at the
    # worst pin, and its two other slow pins from 0.176 to 0.195 ns once split and routed)
    if {$timing && [late_better $trial $score] && [lindex $trial 2] <= [lindex $score 2] - [llength $iterms]} {
      late_keep { $mover setLocation {*}$new_place } $moves $trial
      dict set relocated [$mover getName] 1
      puts "  slew: $net_name, kept the move of [$mover getName]"
      set iterms [lmap pin $iterms { expr {[dict get $extracted_slews [late_sta_pin $pin]] > $clock_pin_slew_bound ? $pin : [continue]} }]
      if {![llength $iterms]} continue
    } elseif {$timing && [late_better $trial $score]} {
      set fallback [list $mover $new_place $moves $trial]
    }
  }
  # Clones, where the groups lie 100 um or more apart; a kept clone ends the net's edits.
  set driver [$net getFirstOutput]
  set groups [expr {$driver ne "NULL" && [late_tree_buffer [$driver getInst]] ? [late_clone_groups $net] : {}}]
  if {[llength $groups] && [lindex $groups 2] >= 100} {
    lassign $groups first second gap
    set best {}
    set best_score $score
    # fed beside the buffer the two ways round are the same edit; fed higher they differ
    set input [[[$driver getInst] findITerm A] getNet]
    set choices [list [list $first $second $input]]
    set upper [$input getFirstOutput]
    if {$upper ne "NULL" && [late_tree_buffer [$upper getInst]] && [[[$upper getInst] findITerm A] getNet] ne "NULL"} {
      set higher [[[$upper getInst] findITerm A] getNet]
      lappend choices [list $first $second $higher] [list $second $first $higher]
    }
    foreach choice $choices {
      lassign $choice near far source
      lassign [late_trial {
        set cloned [late_clone $net $near $far $source]
      } {
        late_unclone $net {*}$cloned
      }] trial moves timing
      puts [format "  slew: %s, [llength $far] of [llength [concat $near $far]] loads to a clone of [[$driver getInst] getName] on [$source getName] (%.0f um apart): %s%s" \
        $net_name $gap [late_format $trial] [expr {$timing ? {} : {; breaks timing}}]]
      if {!$timing || ![late_better $trial $best_score]} continue
      set best [list $near $far $source $moves]
      set best_score $trial
    }
    if {[llength $best]} {
      lassign $best near far source moves
      late_keep {
        set cloned [late_clone $net $near $far $source]
      } $moves $best_score
      lassign $cloned clone old_place diodes
      dict set relocated [[$driver getInst] getName] 1
      dict set rerouted $net_name 1
      puts "  slew: $net_name, kept the clone [$clone getName] of [[$driver getInst] getName], [llength $diodes] antenna diodes moved with it"
      # a pin still slow is now on one of two nets, which the splits below do not take apart
      continue
    } else {
      estimate_parasitics -placement
    }
  }
  # Splits: every slow pin; only the pins near the limit (0.18 ns here reads about 140 ps at
  # the typical corner); every slow pin but those with little hold to spare, which the split's
  # buffer delays by about 0.2 ns (run clean-base-2: u_packetizer.assembly[6]_reg, 0.113 ns).
  set groups [list $iterms]
  set near [lmap pin $iterms { expr {[dict get $extracted_slews [late_sta_pin $pin]] > 0.18 ? $pin : [continue]} }]
  if {[llength $near] && [llength $near] < [llength $iterms]} { lappend groups $near }
  set spare [lmap pin $iterms {
    expr {[lindex [dict get $register_slacks [get_full_name [get_cells -of_objects [late_sta_pin $pin]]]] 2] > 0.25 ? $pin : [continue]}
  }]
  if {[llength $spare] && [llength $spare] < [llength $iterms] && $spare ne $near} { lappend groups $spare }
  set best {}
  set best_score $score
  foreach group $groups {
    set split_pins $group
    lassign [late_trial {
      set split [late_split $net $split_pins]
    } {
      late_unsplit $split $net
    }] trial moves timing
    puts "  slew: $net_name, [llength $split_pins] pins split off: [late_format $trial][expr {$timing ? {} : {; breaks timing}}]"
    if {!$timing || ![late_better $trial $best_score]} continue
    set best [list $group $moves]
    set best_score $trial
  }
  # A move that mends some slow pins and no other edit of the net is kept after all (run
  # release-4, narrow: clock_eco22242 among its loads read 0.190 ns at the worst pin against
  # 0.222, but mended 2 of 5, and every clone and split of its net broke timing, so the net
  # reached sign-off as it was, at 170.6 ps).
  if {![llength $best]} {
    if {[llength $fallback]} {
      lassign $fallback mover new_place moves trial
      late_keep { $mover setLocation {*}$new_place } $moves $trial
      dict set relocated [$mover getName] 1
      puts "  slew: $net_name, kept the move of [$mover getName], as no clone or split was kept"
    } else {
      estimate_parasitics -placement
    }
    continue
  }
  lassign $best split_pins moves
  late_keep {
    set split [late_split $net $split_pins]
  } $moves $best_score
  dict set added [$split getName] 1
  dict set rerouted $net_name 1
  dict set rerouted [[[$split findITerm X] getNet] getName] 1
  puts "  slew: $net_name, kept the split of [llength $split_pins] pins ([$split getName])"
}
puts [format "Late round end (predicted): %d registers outside %.2f ns of the mean, worst %.3f ns; %d clock pins over %.2f ns, worst %.3f ns" \
  [lindex $score 0] [expr {$late_bound * 1e9}] [expr {[lindex $score 1] * 1e9}] [lindex $score 2] $clock_pin_slew_bound [lindex $score 3]]

# Buffers that lost every load are taken out with their nets.
dict for {name unused} $emptied {
  set inst [$block findInst $name]
  set net [[$inst findITerm X] getNet]
  puts "  removed $name, which drove nothing"
  dict unset rerouted [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# PLACEMENT
# Cells that the design-rule repair added or resized are legalized with the others locked.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
dict for {name unused} $relocated { dict set changed $name [$block findInst $name] }
puts "New, resized or moved cells: [dict size $changed], cells reconnected on the clock tree: [dict size $moved]"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# REROUTE
dict for {name inst} $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] 1 }
  }
}
puts "Nets to reroute: [dict size $rerouted]"
dict for {name unused} $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
set route_arguments [list -output_drc $reports/${output}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
# a moved clock pin lengthens its new net, which can break an antenna rule (first attempt
# of this round in run clean-base: clock_eco_net19259, ratio 260.65 on Metal3)
source $::env(PROJECT_ROOT)/flow/antenna.tcl
repair_routed_antennas $route_arguments
check_antennas -report_file $reports/${output}_antenna.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} { error "nets left unrouted after the late round" }

# OUTPUTS
# Written and read back before the marker, as the ECO rounds do (flow/eco.tcl).
save_stage $output
write_def $::env(BUILD_DIR)/$output.def
set written [odb::dbDatabase_create]
odb::read_db $written $::env(BUILD_DIR)/$output.odb
set cells [llength [$block getInsts]]
if {[llength [[[$written getChip] getBlock] getInsts]] != $cells} { error "$output.odb does not read back $cells cells" }
odb::dbDatabase_destroy $written
set marker [open $::env(BUILD_DIR)/$output.complete w]
puts $marker "round $output written and read back: $cells cells"
close $marker
