source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/6_legal.odb

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# ROUTING LAYERS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# LEGALIZATION
# Cells that global placement leaves over a macro or in the row-less gaps of the SRAM block are
# moved hundreds of microns by the legalizer, so repair works on legal positions.
detailed_placement

# PORT BUFFERS
# Sign-off asks for a buffer between each switching port and the logic: an input that meets a
# register or gate directly, or a port register that drives its output pin, has none. scan_mode
# is held by case analysis in both modes, and buffer_ports skips such inputs, so the case is
# lifted while the buffers go in and while design rules are repaired: the scan_mode net reaches
# the scan-out gates and the reset bypasses across the whole die, and unbuffered its slew read
# 2.85 ns at the slow corner after routing (sign-off of run route-lead-trim).
proc lift_scan_mode {} { unset_case_analysis [get_ports scan_mode] }
proc hold_scan_mode {} { set_case_analysis 0 [get_ports scan_mode] }
lift_scan_mode
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
hold_scan_mode
detailed_placement

# Removes the strings of rebuffer cells that repair_timing leaves behind. With an empty list
# remove_buffers would strip every buffer, so it is called only with names, whose escaped
# brackets become wildcards that get_cells can match.
proc remove_rebuffer_strings {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)rebuffer\d+$} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach pin [$input getITerms] {
      if {[$pin isOutputSignal] && [regexp {(^|/)rebuffer\d+$} [[$pin getInst] getName]]} {
        lappend names [$inst getName] [[$pin getInst] getName]
      }
    }
  }
  set names [lsort -unique $names]
  puts "Rebuffer cells in strings: [llength $names]"
  if {[llength $names]} {
    remove_buffers {*}[lmap name $names { string map {\\[ ? \\] ?} $name }]
  }
}

# DESIGN RULES, TIMING AND PLACEMENT
# Repair buffers that land over a macro are moved far again by the legalizer, so a second
# round repairs what the first legalization broke. The third round starts again from the
# paths that repair_timing had strung with dozens of small buffers.
foreach round {1 2 3} {
  if {$round == 3} {
    remove_rebuffer_strings
  }
  estimate_parasitics -placement
  lift_scan_mode
  repair_design
  hold_scan_mode
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns 100 -skip_gate_cloning
  detailed_placement
}

# A last pass only sizes and swaps, so that the legalizer has no new buffers to move.
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns 100 -sequence unbuffer,sizeup,swap -skip_gate_cloning
detailed_placement

# MIRRORING
# What optimize_mirroring does depends on where the database objects lie in memory, so from one
# placement it mirrored 27,004 to 27,009 cells from run to run. The same search is made here in
# name order: a cell is flipped about its vertical axis when that shortens its nets, and the
# passes end when one flips nothing.
set block [ord::get_db_block]
set pin_x [dict create]
set extents [dict create]
set length_x 0
set length_y 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set xs [dict create]
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {!$found} continue
    dict set xs $pin $x
    lappend ys $y
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    dict set xs $port [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[dict size $xs] < 2} continue
  set low [tcl::mathfunc::min {*}[dict values $xs]]
  set high [tcl::mathfunc::max {*}[dict values $xs]]
  dict set pin_x $net $xs
  dict set extents $net [list $low $high]
  set length_x [expr {$length_x + $high - $low}]
  set length_y [expr {$length_y + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set length_before [expr {$length_x + $length_y}]

# Each pin's offset from the cell's left edge, per master and orientation, is measured once on a
# cell flipped and flipped back, since the shapes' mean rounds differently in the mirror image.
set mirrored {R0 MY MY R0 MX R180 R180 MX}
set offsets [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || ![$master getSymmetryY]} continue
  set orient [$inst getOrient]
  lappend cells [list [$inst getName] $inst $orient]
  if {[dict exists $offsets $master $orient] && [dict exists $offsets $master [dict get $mirrored $orient]]} continue
  lassign [$inst getLocation] left bottom
  foreach side [list [dict get $mirrored $orient] $orient] {
    $inst setOrient $side
    $inst setLocation $left $bottom
    foreach pin [$inst getITerms] {
      dict set offsets $master $side [$pin getMTerm] [expr {[lindex [$pin getAvgXY] 1] - $left}]
    }
  }
}
set cells [lsort -index 0 $cells]

set passes 0
set flips 1
while {$flips} {
  incr passes
  set flips 0
  foreach cell $cells {
    set inst [lindex $cell 1]
    lassign [$inst getLocation] left bottom
    set side [dict get $mirrored [$inst getOrient]]
    set pin_offsets [dict get $offsets [$inst getMaster] $side]
    set moves [dict create]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [dict exists $pin_x $net $pin]} {
        dict lappend moves $net $pin [expr {$left + [dict get $pin_offsets [$pin getMTerm]]}]
      }
    }

    # Extents after the flip
    set gain 0
    set new_extents {}
    foreach {net changes} $moves {
      lassign [dict get $extents $net] low high
      set new_low $low
      set new_high $high
      set edge 0
      foreach {pin x} $changes {
        set old [dict get $pin_x $net $pin]
        if {$old <= $low || $old >= $high} { set edge 1 }
        set new_low [expr {min($new_low, $x)}]
        set new_high [expr {max($new_high, $x)}]
      }
      if {$edge} {
        set xs [dict values [dict merge [dict get $pin_x $net] $changes]]
        set new_low [tcl::mathfunc::min {*}$xs]
        set new_high [tcl::mathfunc::max {*}$xs]
      }
      incr gain [expr {$new_high - $new_low - $high + $low}]
      lappend new_extents $net [list $new_low $new_high]
    }
    if {$gain >= 0} continue

    $inst setOrient $side
    $inst setLocation $left $bottom
    foreach {net changes} $moves {
      foreach {pin x} $changes { dict set pin_x $net $pin $x }
    }
    foreach {net extent} $new_extents { dict set extents $net $extent }
    incr length_x $gain
    incr flips
  }
}
set count 0
foreach cell $cells {
  if {[[lindex $cell 1] getOrient] ne [lindex $cell 2]} { incr count }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Mirrored %d cells in %d passes, HPWL %.1f um before, %.1f um after" $count $passes \
  [expr {$length_before / double($dbu)}] [expr {($length_x + $length_y) / double($dbu)}]]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
save_stage 7_place
write_def $::env(BUILD_DIR)/7_place.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/7_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/7_hold_fast.rpt
report_worst_slack -max -digits 3 > $reports/7_summary.rpt
report_tns -digits 3 >> $reports/7_summary.rpt
report_worst_slack -min -digits 3 >> $reports/7_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
report_design_area >> $reports/7_summary.rpt
check_power_grid -net VDD
check_power_grid -net VSS
