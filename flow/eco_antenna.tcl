# LAST ROUND: DIODES AT THE GATES THAT ANTENNA REPAIR LEFT
# OpenROAD's antenna repair stops after its rounds with what it could not mend. The routing
# stage of run release-9 (narrow) ended with two nets over the limit after three repair rounds,
# and the strict check of its GDS read a scan flop's gates at 452 and a NOR gate's at 355 on
# those nets, against 200. This round reads OpenROAD's check of the diode round's database and
# puts an sg13g2_antennanp beside each cell that holds a listed pin, on each of the cell's signal
# inputs, then routes those nets again. A diode on the violating pin's net alone is what the
# repair had already tried. Gates inside an SRAM are not seen here; the diodes of
# flow/diodes.tcl and flow/eco_diodes.tcl cover them, and the strict check of the final GDS
# judges both.
source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco7"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco8"}]
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# LISTED PINS
# Pins of the nets that the check counts, each with a limit it breaks. The nets read from the
# report must match the check's own count.
proc antenna_violations {report_file} {
  set handle [open $report_file]
  set net ""
  set pin ""
  set nets {}
  set pins {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^  Pin: +(\S+) \((\S+)\)$} $line -> pin]} {
      if {$net eq ""} { error "pin before any net in $report_file: $line" }
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} { error "violation outside a pin in $report_file: $line" }
      dict set nets $net 1
      dict set pins $pin 1
    }
  }
  close $handle
  return [list [dict keys $nets] [dict keys $pins]]
}

set before $reports/${output}_before_antenna.rpt
set counted [check_antennas -report_file $before]
lassign [antenna_violations $before] nets pins
if {[llength $nets] != $counted} {
  error "$before lists [llength $nets] nets over the limit, against the check's $counted"
}
puts "Nets over the antenna limit in $stage: $counted"

set report [open $reports/${output}_gates.rpt w]
set targets {}
set unresolved 0
foreach pin_name $pins {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
  if {$inst eq "NULL"} { error "no cell $inst_name for pin $pin_name in $before" }
  if {[[$inst getMaster] isBlock]} {
    puts $report "$pin_name: on [$inst getName], left to the final check"
    incr unresolved
  } else {
    puts $report "$pin_name: [$inst getName] ([[$inst getMaster] getName])"
    dict set targets [$inst getName] $inst
  }
}
close $report
puts "Cells with a listed pin: [dict size $targets]; pins on an SRAM: $unresolved"

source $::env(PROJECT_ROOT)/flow/diode_round.tcl
diode_round_open

# DIODES
# One on each signal input net of each listed cell, beside the cell on the pin's side.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set width [$diode_master getWidth]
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
