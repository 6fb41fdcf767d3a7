# LAST ROUND: DIODES AT THE GATES THAT THE STRICT ANTENNA CHECK LISTS
# OpenROAD's antenna repair stops after its rounds with what it could not mend, and the ECO
# rounds' reroutes can leave a gate over the limit in the GDS: the routing stage of run
# release-9 (narrow) ended with two nets over OpenROAD's limit after three repair rounds, and
# the strict check of its GDS read a scan flop's gates at 452 and a NOR gate's at 355 on those
# nets, against 200. The strict check (checks/antenna_check.py) reads the GDS of the round
# before this one, and this round puts an sg13g2_antennanp beside each cell that holds a
# listed gate, on each of the cell's signal inputs, since the check names the gate's place and
# not its pin, and routes those nets again. A listed gate inside an SRAM is written to the
# round's report and left to the final check.
source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco7"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco8"}]
set summary $::env(ANTENNA_SUMMARY)
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# LISTED GATES
# The summary's count must match the places read from it.
set handle [open $summary]
set count ""
set places {}
while {[gets $handle line] >= 0} {
  if {[regexp {^gates over the antenna limit: (\d+)$} $line -> count]} continue
  if {[regexp {^  ratio (\S+) at \((\S+), (\S+)\) um: } $line -> ratio x y]} {
    lappend places [list $ratio $x $y]
  } elseif {[string match "  *" $line]} {
    error "unparsed line in $summary: $line"
  }
}
close $handle
if {$count eq ""} { error "no gate count in $summary" }
if {$count != [llength $places]} { error "$summary counts $count gates and lists [llength $places]" }
puts "Gates over the antenna limit in $stage: $count"

# The cell that holds each place: a standard cell before a macro, and never a diode or fill.
proc antenna_cell_at {block x y} {
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {$found eq ""} { set found $inst }
      continue
    }
    if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]] || \
        [$master getName] eq "sg13g2_antennanp"} continue
    return $inst
  }
  return $found
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set width [$diode_master getWidth]
set report [open $reports/${output}_gates.rpt w]
set targets {}
set unresolved 0
foreach place $places {
  lassign $place ratio x y
  set inst [antenna_cell_at $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {$inst eq ""} {
    puts $report "ratio $ratio at ($x, $y): no cell"
    incr unresolved
  } elseif {[[$inst getMaster] isBlock]} {
    puts $report "ratio $ratio at ($x, $y): inside [$inst getName], left to the final check"
    incr unresolved
  } else {
    puts $report "ratio $ratio at ($x, $y): [$inst getName] ([[$inst getMaster] getName])"
    dict set targets [$inst getName] $inst
  }
}
close $report
puts "Cells with a listed gate: [dict size $targets]; places without a cell or inside an SRAM: $unresolved"

source $::env(PROJECT_ROOT)/flow/diode_round.tcl
diode_round_open

# DIODES
# One on each signal input net of each listed cell, beside the cell on the pin's side.
set added {}
set index 0
while {[$block findInst antenna_eco_diode_$index] ne "NULL"} { incr index }
dict for {name inst} $targets {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net isSpecial]} continue
    lassign [macro_diode_pin_centre $iterm] px py
    set diode_name antenna_eco_diode_$index
    incr index
    set diode [odb::dbInst_create $block $diode_master $diode_name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $width : [$box xMax]}] [$box yMin]
    $diode setPlacementStatus PLACED
    dict set added $diode_name [$net getName]
  }
}
puts "Diodes added at listed cells: [dict size $added]"
diode_round_close $block $added $output
