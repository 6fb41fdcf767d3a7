# CLOCK ECO
# Two fixes on the routed clock tree, sourced by flow/eco.tcl with the extraction read:
#
# Clock-pin slew. Sign-off holds every register's clock pin to 150 ps at the typical corner.
# Some leaf nets of the tree reach a far register over a long wire (run route-lead-trim: 329 ps
# at g_channel[5].u_slice/active_q_reg). The loads of such a net whose slow-corner slew is over
# clock_eco_slew get a buffer of their own, placed among them.
#
# Port skew. Sign-off holds every register on a port path within 0.5 ns (func) or 0.6 ns
# (shift) of the mean arrival; in shift, scan_en reaches every scan flop, so that is every
# register of the clock. The balance stage moves whole nets by their latest register, and
# leaves early registers that share a net with a late one (run route-lead-trim: 2.07 ns
# against a mean of 3.43 at the slow corner). Each register earlier than the mean by more than
# clock_eco_window gets delay cells ahead of its own clock pin, up to the mean.
#
# Weak drivers. Before both, a buffer of the tree whose output slew is over
# clock_eco_driver_slew at the slow corner takes the strong buffer's master: a balance buffer
# (sg13g2_buf_2) that had come to drive 228 fF read 0.73 ns there and made a channel's branch
# 0.6 ns late (run route-lead-trim, g_channel[4].u_jb/read_valid_reg at 4.37 ns, mean 3.43).
#
# All are measured at the slow corner; the tree's cells scale alike at the fast corner.

set clock_eco_slew 0.14e-9          ;# slow-corner clock-pin slew; typical reads about 0.93 of it
set clock_eco_driver_slew 0.16e-9   ;# slow-corner output slew of a tree buffer, near the clock pins' limit
set clock_eco_gate_slew 0.30e-9     ;# slow-corner output slew of a clock gate; a gate driving its registers reads 0.1 to 0.2
set clock_eco_window 0.30e-9        ;# earliest arrival left alone, below the mean
set clock_eco_driver sg13g2_buf_8
set clock_eco_buffer sg13g2_buf_2
set clock_eco_delay_cell sg13g2_dlygate4sd3_1
set clock_eco_verbose 0
# slow-corner delay of each cell driving one register close by (first estimates; the second
# pass measures what the first added)
set clock_eco_delays [dict create sg13g2_buf_2 0.11e-9 sg13g2_dlygate4sd3_1 0.58e-9]

proc clock_eco_location {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set n [llength $insts]
  return [list [expr {$xs / $n / $dbu}] [expr {$ys / $n / $dbu}]]
}

# Registers' clock pins by clock, each with its slow-corner arrival (seconds).
proc clock_eco_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} { dict set found $clock $pin [dict get $corners slow] }
    }
  }
  return $found
}

# Buffers of the clock trees below the clock ports, through clock gates and delay cells.
proc clock_eco_tree_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port {clk_core clk_apb} { lappend nets [[$block findBTerm $port] getNet] }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && [$master getName] ne $::CLOCK_GATE_MASTER} continue
      if {[string match sg13g2_buf_* [$master getName]]} { lappend found $inst }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Gives each slow tree buffer the strong buffer's master, and puts a strong buffer beside each
# clock gate whose output is slow. The tree builder places a gate's first buffer among the
# gate's registers, so a gate far from them drives the whole wire with its weak output (narrow
# outline, run clean-narrow: g_channel[4].u_gate/u_cell drove 1,376 um, 1.80 ns of slew as
# extracted, and its branch came out 0.7 ns late).
proc clock_eco_drivers {} {
  global clock_eco_driver_slew clock_eco_driver clock_eco_gate_slew
  set strong [[ord::get_db] findMaster $clock_eco_driver]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::CLOCK_GATE_MASTER} continue
    set name [string map {\\ {}} [$inst getName]]
    set output [get_pins $name/GCLK]
    set slew [get_property $output slew_max]
    if {$slew * 1e-9 <= $clock_eco_gate_slew} continue
    set net [get_nets -of_objects $output]
    puts [format "  clock driver: %s/GCLK, slew %.3f ns, buffer beside the gate" $name $slew]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name $net] -location [clock_eco_location [list $inst]] \
      -buffer_name clock_eco -net_name clock_eco_net
    incr resized
  }
  foreach inst [clock_eco_tree_buffers] {
    set name [[$inst getMaster] getName]
    if {$name in {sg13g2_buf_8 sg13g2_buf_16}} continue
    set output [get_pins [string map {\\ {}} [$inst getName]]/X]
    set slew [get_property $output slew_max]
    if {$slew * 1e-9 <= $clock_eco_driver_slew} continue
    puts [format "  clock driver: %s %s, slew %.3f ns" [$inst getName] $name $slew]
    $inst swapMaster $strong
    incr resized
  }
  return $resized
}

# Splits the far loads off each clock net whose register pins are over the slew bound. With
# size_only set, the net's buffer takes the largest master instead, since a split made in the
# last round is judged on no wire at all (run eco-clock: 4 such pins read 198.5 ps at the
# typical corner against 150).
proc clock_eco_slew {{size_only 0}} {
  global clock_eco_slew clock_eco_driver
  set block [ord::get_db_block]
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew * 1e-9 <= $clock_eco_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "clock ECO: no pin [get_full_name $pin] in the database" }
    dict lappend nets [[$iterm getNet] getName] [list $pin [$iterm getInst]]
  }
  set inserted 0
  if {$size_only} {
    set largest [[ord::get_db] findMaster sg13g2_buf_16]
    dict for {net_name loads} $nets {
      set driver [[$block findNet $net_name] getFirstOutput]
      set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} {
        puts [format "  clock slew: %s, %d loads over, driver %s left as it is" $net_name [llength $loads] $master]
        continue
      }
      puts [format "  clock slew: %s, %d loads over, driver %s sized up" $net_name [llength $loads] $master]
      [$driver getInst] swapMaster $largest
      incr inserted
    }
    return $inserted
  }
  dict for {net_name loads} $nets {
    set pins [lmap load $loads { lindex $load 0 }]
    set location [clock_eco_location [lmap load $loads { lindex $load 1 }]]
    puts [format "  clock slew: %s, %d loads over, buffer at %.1f %.1f" $net_name [llength $loads] {*}$location]
    insert_buffer -buffer_cell $clock_eco_driver -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
      -load_pins $pins -location $location -buffer_name clock_eco -net_name clock_eco_net
    incr inserted
  }
  return $inserted
}

# Adds delay ahead of the early registers, toward the clock's mean arrival. The early
# registers of one leaf net are taken in groups whose needs lie within clock_eco_group of the
# least in the group, and each group shares one chain, placed among its registers, that adds
# that least need less half the window. The routed chain is slower than its estimate, and
# chains aimed at the mean made the latest registers of run eco-clock (u_ingress/sb_data[32]_reg,
# 0.6 ns after the mean), which set its port skew. A chain for each register crowded the pin channels: the legalizer put the
# cells of one chain up to 190 um apart, and their wires made the register 2.9 ns late (first
# round of run eco-clock, u_ingress/sb_data[60]_reg).
set clock_eco_group 0.15e-9

proc clock_eco_skew {} {
  global clock_eco_window clock_eco_group
  set inserted 0
  dict for {clock pins} [clock_eco_arrivals] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early 0
    set late 0
    set by_net {}
    dict for {pin arrival} $pins {
      set need [expr {$mean - $arrival}]
      if {$arrival - $mean > $clock_eco_window} { incr late }
      if {$need <= $clock_eco_window} continue
      incr early
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} { error "clock ECO: no pin [get_full_name $pin] in the database" }
      dict lappend by_net [[$iterm getNet] getName] [list $need $pin [$iterm getInst]]
    }
    set groups 0
    dict for {net_name members} $by_net {
      set members [lsort -real -index 0 $members]
      while {[llength $members]} {
        set least [lindex $members 0 0]
        set group {}
        set rest {}
        foreach member $members {
          if {[lindex $member 0] - $least <= $clock_eco_group} { lappend group $member } else { lappend rest $member }
        }
        set members $rest
        incr inserted [clock_eco_chain [expr {$least - $clock_eco_window / 2}] [lmap member $group { lindex $member 1 }] \
          [clock_eco_location [lmap member $group { lindex $member 2 }]]]
        incr groups
      }
    }
    puts [format "  clock skew: %s, %d registers, mean %.3f ns; %d earlier than the window in %d groups, %d later" \
      $clock [llength $times] [expr {$mean * 1e9}] $early $groups $late]
  }
  return $inserted
}

# Puts a chain of delay cells adding about need (seconds) ahead of the clock pins, all at
# location: the first cell drives the pins, and each later one goes ahead of the one before.
proc clock_eco_chain {need pins location} {
  global clock_eco_buffer clock_eco_delay_cell clock_eco_delays
  set inserted 0
  set loads $pins
  while {1} {
    if {$need >= [dict get $clock_eco_delays $clock_eco_delay_cell]} {
      set cell $clock_eco_delay_cell
    } elseif {$need >= 0.5 * [dict get $clock_eco_delays $clock_eco_buffer]} {
      set cell $clock_eco_buffer
    } else {
      break
    }
    if {[llength $loads] > 1} {
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] \
        -load_pins $loads -location $location -buffer_name clock_eco -net_name clock_eco_net
    } else {
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name clock_eco -net_name clock_eco_net
    }
    # the new cell now drives the loads; the next one goes ahead of its input
    set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "clock ECO: the chain ahead of [get_full_name [lindex $loads 0]] has no driver" }
    set loads [list [get_pins [[$driver getInst] getName]/A]]
    set need [expr {$need - [dict get $clock_eco_delays $cell]}]
    incr inserted
  }
  return $inserted
}

proc clock_eco_report {label} {
  dict for {clock pins} [clock_eco_arrivals] {
    set times [lsort -real [dict values $pins]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: %s %d registers, slow arrivals %.3f to %.3f ns, mean %.3f ns" $label $clock \
      [llength $times] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] [expr {$mean * 1e9}]]
    set counts {}
    foreach bound {0.3 0.5 0.6} {
      set low 0
      set high 0
      foreach time $times {
        if {$time < $mean - $bound * 1e-9} { incr low }
        if {$time > $mean + $bound * 1e-9} { incr high }
      }
      lappend counts "$low early and $high late by $bound ns"
    }
    puts "  [join $counts {; }]"
    if {$::clock_eco_verbose} {
      set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $pins] 0 39]
      foreach {pin time} $latest { puts [format "  late %.3f %s" [expr {$time * 1e9}] [get_full_name $pin]] }
    }
  }
}

# SRAM leads. The skew pass delays early interface flops of a jitter buffer like any other
# register, which lengthens the SRAM's lead (run eco-clock: 0.906, 0.874 and 0.978 ns against
# 0.5 to 0.8). An SRAM whose lead is over the window takes buffers ahead of its clock buffer,
# about 0.1 ns each at the slow corner, down toward 0.65 ns. An SRAM whose lead is under the
# window, because routing made its clock late (first ECO round of run clean-base, channel 6 at
# 0.462 ns), has its interface flops delayed instead, by a chain on each of their clock nets.
source $::env(PROJECT_ROOT)/flow/sram_lead.tcl

proc clock_eco_lead {macro flops} {
  # arrivals at a vertex are read only after a timing update
  sta::worst_slack_cmd max
  set mean 0.0
  foreach flop $flops {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $flop/CLK] vertices] 0] rise 1]
    set mean [expr {$mean + [dict get $arrival clk_core slow]}]
  }
  set sram [::clock_arrival::at_vertex [lindex [[get_pins [string map {\\ {}} $macro]/A_CLK] vertices] 0] rise 1]
  return [expr {$mean / [llength $flops] - [dict get $sram clk_core slow]}]
}

proc clock_eco_sram_leads {} {
  set block [ord::get_db_block]
  set inserted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::JITTER_MASTER} continue
    set macro [$inst getName]
    set flops [branch_flops $macro]
    if {![llength $flops]} { error "clock ECO: $macro has no interface flops on its branch" }
    set lead [clock_eco_lead $macro $flops]
    set steps [expr {$lead > 0.8e-9 ? round(($lead - 0.65e-9) / 0.1e-9) : 0}]
    set driver [[[$inst findITerm A_CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "clock ECO: $macro/A_CLK has no driver" }
    set driver_name [string map {\\ {}} [[$driver getInst] getName]]
    set location [clock_eco_location [list [$driver getInst]]]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $driver_name/A] -location $location \
        -buffer_name clock_eco -net_name clock_eco_net
    }
    set added $steps
    if {$lead < 0.5e-9} {
      set by_net {}
      foreach flop $flops {
        set pin [get_pins $flop/CLK]
        dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] [list $pin [sta::sta_to_db_inst [get_cells $flop]]]
      }
      dict for {net_name members} $by_net {
        incr added [clock_eco_chain [expr {0.65e-9 - $lead}] [lmap member $members { lindex $member 0 }] \
          [clock_eco_location [lmap member $members { lindex $member 1 }]]]
      }
    }
    incr inserted $added
    puts [format "  SRAM lead: %s %.3f ns, %d cells, now %.3f ns" $macro [expr {$lead * 1e9}] $added \
      [expr {[clock_eco_lead $macro $flops] * 1e9}]]
  }
  return $inserted
}
