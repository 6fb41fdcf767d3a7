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
tee -variable rule_report -file $reports/${output}_rules.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]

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
set late_bound 0.45e-9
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

proc late_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Registers beyond the window and the worst deviation from their clock's mean, from the
# predicted arrivals, and the clock pins over the slew bound. The means are returned by clock.
proc late_score {arrivals slews} {
  global late_bound clock_pin_slew_bound
  set by_clock {}
  dict for {pin time} $arrivals { dict lappend by_clock $::late_clock($pin) $time }
  set outside 0
  set worst 0.0
  set means {}
  dict for {clock times} $by_clock {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    foreach time $times {
      set deviation [expr {abs($time - $mean)}]
      if {$deviation > $late_bound} { incr outside }
      set worst [expr {max($worst, $deviation)}]
    }
  }
  set slewed 0
  set slew_worst 0.0
  foreach slew [dict values $slews] {
    if {$slew > $clock_pin_slew_bound} { incr slewed }
    set slew_worst [expr {max($slew_worst, $slew)}]
  }
  return [list $outside $worst $slewed $slew_worst $means]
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
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    if {$output ne "NULL" && [late_loads $output] == 0 && [llength [$output getITerms]] <= 1} {
      set input [$buffer findITerm A]
      lappend edits [list $input [$input getNet] NULL]
    }
  }
  late_apply $edits
  return $edits
}

lassign [late_measure] extracted_arrivals extracted_slews
estimate_parasitics -placement
lassign [late_measure] base_arrivals base_slews
set score [late_score $extracted_arrivals $extracted_slews]
puts [format "Late round start: %d registers outside %.2f ns of the mean, worst %.3f ns; %d clock pins over %.2f ns, worst %.3f ns" \
  [lindex $score 0] [expr {$late_bound * 1e9}] [expr {[lindex $score 1] * 1e9}] [lindex $score 2] $clock_pin_slew_bound [lindex $score 3]]

# late registers by clock net
set means [lindex $score 4]
set late_nets {}
dict for {pin arrival} $extracted_arrivals {
  if {$arrival - [dict get $means $::late_clock($pin)] <= $late_bound} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend late_nets [[$iterm getNet] getName] $iterm
}

set moved {}
set rerouted {}
set emptied {}
dict for {net_name iterms} $late_nets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![late_tree_buffer [$driver getInst]]} {
    puts "  late: $net_name, [llength $iterms] registers, driven by no tree buffer, left as it is"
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
  }
  set best {}
  set best_score $score
  foreach candidate $candidates {
    lassign $candidate label edits freed
    late_apply $edits
    set released [late_release_empty [list $freed]]
    estimate_parasitics -placement
    lassign [late_measure] now_arrivals now_slews
    set trial [late_score [late_predict $extracted_arrivals $base_arrivals $now_arrivals] \
      [late_predict $extracted_slews $base_slews $now_slews]]
    late_undo [concat $edits $released]
    puts [format "  late: %s, %s: %d outside, worst %.3f ns; %d slewed, worst %.3f ns" $net_name $label \
      [lindex $trial 0] [expr {[lindex $trial 1] * 1e9}] [lindex $trial 2] [lindex $trial 3]]
    # fewer registers outside the window, no more slewed clock pins, and a worst slew no higher
    # than before or under the bound
    if {[lindex $trial 0] > [lindex $best_score 0]} continue
    if {[lindex $trial 0] == [lindex $best_score 0] && [lindex $trial 1] >= [lindex $best_score 1]} continue
    if {[lindex $trial 2] > [lindex $score 2]} continue
    if {[lindex $trial 3] > max([lindex $score 3], $clock_pin_slew_bound)} continue
    set best $candidate
    set best_score $trial
  }
  if {![llength $best]} {
    puts "  late: $net_name, [llength $iterms] registers, no edit kept"
    estimate_parasitics -placement
    continue
  }
  lassign $best label edits freed
  late_apply $edits
  set released [late_release_empty [list $freed]]
  foreach edit [concat $edits $released] {
    lassign $edit pin from to
    dict set moved [[$pin getInst] getName] 1
    foreach changed [list $from $to] {
      if {$changed ne "NULL"} { dict set rerouted [$changed getName] 1 }
    }
  }
  foreach edit $released { dict set emptied [[[lindex $edit 0] getInst] getName] 1 }
  estimate_parasitics -placement
  lassign [late_measure] now_arrivals now_slews
  set extracted_arrivals [late_predict $extracted_arrivals $base_arrivals $now_arrivals]
  set extracted_slews [late_predict $extracted_slews $base_slews $now_slews]
  set base_arrivals $now_arrivals
  set base_slews $now_slews
  set score $best_score
  puts "  late: $net_name, kept $label"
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
puts "New or resized cells: [dict size $changed], cells moved on the clock tree: [dict size $moved]"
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
