# CLOCK BALANCE
# The tree builder balances each gated net on its own, so a channel branch, the trunk and the
# leaf gates below them reach their flops at different times. Delay is added top down: a net
# whose latest flop is early by at least one step against the target takes a chain of delay
# buffers ahead of its driver, which moves its whole subtree, and its children are then judged
# with that delay included. Two rounds of timing update correct the estimates.

set balance_target_quantile 0.98     ;# flops later than this are left to timing repair
set balance_step 0.08e-9             ;# smallest delay worth a buffer, slow corner
set balance_buffer sg13g2_buf_2
set balance_delay_cell sg13g2_dlygate4sd3_1
set balance_driver sg13g2_buf_8       ;# first cell of a chain after a clock gate, drives its loads

# Latest slow-corner clock arrival of every register, by instance name, for one clock.
proc register_arrivals {clock} {
  set arrivals {}
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} { return {} }
  dict for {pin corners} [dict get $latencies $clock] {
    set inst [string map {\\ {}} [get_full_name [$pin instance]]]
    dict set arrivals $inst [dict get $corners slow]
  }
  return $arrivals
}

# Nets of the clock tree below a port, each with its driver and the registers and nets it feeds.
proc clock_children {net} {
  set children {}
  set registers {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && [$master getName] ne $::CLOCK_GATE_MASTER} {
      lappend registers [$inst getName]
      continue
    }
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate getIoType] eq "OUTPUT" && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
    }
    if {$output ne ""} { lappend children [list $output $pin] }
  }
  return [list $children $registers]
}

# Latest arrival below each net, filled into the global latest_below.
proc latest_below {net arrivals} {
  global latest_below
  lassign [clock_children $net] children registers
  set latest -1.0
  foreach name $registers {
    set key [string map {\\ {}} $name]
    if {[dict exists $arrivals $key]} { set latest [expr {max($latest, [dict get $arrivals $key])}] }
  }
  foreach child $children {
    set latest [expr {max($latest, [latest_below [lindex $child 0] $arrivals])}]
  }
  dict set latest_below [$net getName] $latest
  return $latest
}

# Adds delay ahead of each net that is early by a step or more, then visits its children.
# Stopped tells that the net lies behind a level-1 gate, so that it stops in idle.
proc add_delay {net target added {stopped 0}} {
  global latest_below balance_step balance_buffer balance_delay_cell balance_driver delay_estimates inserted
  lassign [clock_children $net] children registers
  foreach child $children {
    lassign $child child_net input_pin
    set latest [dict get $latest_below [$child_net getName]]
    if {$latest < 0} continue
    set early [expr {$target - $latest - $added}]
    set child_added $added
    set driver [$input_pin getInst]
    set gate [expr {[[$driver getMaster] getName] eq $::CLOCK_GATE_MASTER}]
    set child_stopped [expr {$stopped || ($gate && [string match $::LEVEL1_GATE_PATTERN [$driver getName]])}]
    # The trunk keeps its matched stages: delay goes below the taps.
    if {$early >= $balance_step && ![string match clock_trunk_* [$driver getName]]} {
      set driver_name [string map {\\ {}} [$driver getName]]
      lassign [$driver getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set remaining $early
      if {$gate && !$stopped} {
        # Below a gate on the ungated trunk the chain goes after the gate, on its output, so
        # that it stops with the gate: a chain ahead of it would switch in idle. The first cell
        # drives the gate's former loads and is a strong buffer; the rest stack between it and
        # the gate. A leaf gate behind a level-1 gate takes its chain ahead instead, which stops
        # with the level-1 gate and leaves the leaf gate's enable the same clock as its flops.
        set loads [lmap pin [$child_net getITerms] {
          if {[$pin getIoType] eq "OUTPUT"} continue
          set pin
        }]
        set first 1
        while {$first || $remaining >= $balance_step} {
          if {$first} {
            set cell $balance_driver
          } else {
            set cell [expr {$remaining >= [dict get $delay_estimates $balance_delay_cell] ? $balance_delay_cell : $balance_buffer}]
          }
          set net_name [string map {\\ {}} [$child_net getName]]
          set load_pins [lmap pin [$child_net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} continue
            string cat [string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]
          }]
          insert_buffer -buffer_cell $cell -net $net_name -load_pins [get_pins $load_pins] -location $location \
            -buffer_name clock_balance -net_name clock_balance_net
          set remaining [expr {$remaining - [dict get $delay_estimates $cell]}]
          set first 0
          incr inserted
        }
        # the gate's former loads now hang on the first cell's output net
        set child_net [[lindex $loads 0] getNet]
        dict set latest_below [$child_net getName] $latest
        set where "after $driver_name"
      } else {
        set pin_name $driver_name/[[$input_pin getMTerm] getName]
        while {$remaining >= $balance_step} {
          set cell [expr {$remaining >= [dict get $delay_estimates $balance_delay_cell] ? $balance_delay_cell : $balance_buffer}]
          set parent [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
          insert_buffer -buffer_cell $cell -net $parent -load_pins [get_pins $pin_name] -location $location \
            -buffer_name clock_balance -net_name clock_balance_net
          set remaining [expr {$remaining - [dict get $delay_estimates $cell]}]
          incr inserted
        }
        set where "ahead of $pin_name"
      }
      set child_added [expr {$added + $early - $remaining}]
      puts [format "  %s: latest %.3f ns, %.3f ns added %s" [$child_net getName] [expr {$latest * 1e9}] \
        [expr {($early - $remaining) * 1e9}] $where]
    }
    add_delay $child_net $target $child_added $child_stopped
  }
}

proc balance_clock {port} {
  global latest_below balance_target_quantile inserted
  set block [ord::get_db_block]
  set arrivals [register_arrivals $port]
  if {![dict size $arrivals]} { error "no register arrivals on $port" }
  set sorted [lsort -real [dict values $arrivals]]
  set count [llength $sorted]
  set target [lindex $sorted [expr {min($count - 1, int($balance_target_quantile * $count))}]]
  puts [format "%s: %d registers, arrivals %.3f to %.3f ns, target %.3f ns" $port $count \
    [expr {[lindex $sorted 0] * 1e9}] [expr {[lindex $sorted end] * 1e9}] [expr {$target * 1e9}]]
  set latest_below {}
  set root [[$block findBTerm $port] getNet]
  latest_below $root $arrivals
  set inserted 0
  add_delay $root $target 0.0
  puts "$port: $inserted delay cells inserted"
  return $inserted
}

# FANOUT
# Liberty's fanout limit of 8 holds on clock nets too, and the tree builder leaves a few nets
# above it. Their loads are put behind buffers of at most 8 each, ordered by position, so
# that every load of such a net gains the same stage.
# The new nets are named apart from their buffers: a net that shares its buffer's name is read
# from SPEF as that instance's pins (STA-1652), and its parasitics are lost.
proc split_clock_fanout {net} {
  lassign [clock_children $net] children registers
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} continue
    lassign [[$pin getInst] getLocation] x y
    lappend loads [list $x $y [string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]]
  }
  set split 0
  if {[llength $loads] > 8} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads [lsort -integer -index 0 $loads]
    set net_name [string map {\\ {}} [$net getName]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]) / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins [get_pins [lmap load $group { lindex $load 2 }]] \
        -location [list $x $y] -buffer_name clock_fanout -net_name clock_fanout_net
    }
    set split 1
  }
  foreach child $children {
    incr split [split_clock_fanout [lindex $child 0]]
  }
  return $split
}

set block [ord::get_db_block]
foreach port {clk_core clk_apb} {
  puts "$port: [split_clock_fanout [[$block findBTerm $port] getNet]] clock nets split for fanout"
}

# New cells are legalized before each measurement. A chain's cells are all inserted at one
# spot, and read there the balance saw no wire between them; legalization at the end of the
# stage then spread them apart (run eco-clock: slow arrivals 2.49 to 3.68 ns at this stage,
# 2.03 to 4.46 ns as routed and extracted).
detailed_placement

# Delay of each cell type in a chain, slow corner, first estimates refined by the rounds.
set delay_estimates [dict create $balance_buffer 0.10e-9 $balance_delay_cell 0.55e-9 $balance_driver 0.08e-9]

foreach round {1 2} {
  estimate_parasitics -placement
  set total 0
  foreach port {clk_core clk_apb} {
    incr total [balance_clock $port]
  }
  puts "Balance round $round: $total cells"
  if {$total == 0} break
  detailed_placement
}
estimate_parasitics -placement
foreach port {clk_core clk_apb} {
  set sorted [lsort -real [dict values [register_arrivals $port]]]
  set count [llength $sorted]
  puts [format "%s after balance: arrivals %.3f to %.3f ns, quantiles 0.02 %.3f, 0.5 %.3f, 0.98 %.3f ns" $port \
    [expr {[lindex $sorted 0] * 1e9}] [expr {[lindex $sorted end] * 1e9}] \
    [expr {[lindex $sorted [expr {int(0.02 * $count)}]] * 1e9}] [expr {[lindex $sorted [expr {int(0.5 * $count)}]] * 1e9}] \
    [expr {[lindex $sorted [expr {min($count - 1, int(0.98 * $count))}]] * 1e9}]]
}
