# LAST ROUND: DIODES AT THE GATES NEAR OR OVER THE ANTENNA LIMIT
# OpenROAD's antenna repair stops after its rounds with what it could not mend, and its check
# reads lower ratios than the strict check of the GDS (checks/antenna_check.py). In run
# release-10 (narrow), a flop's D input that OpenROAD read at 199.7 on Metal3 read 200.6 in the
# GDS, and an SRAM address input that it read at 191.7 read 262.2, because the SRAM's own Metal2
# adds about 70 and OpenROAD does not see it. So this round reads OpenROAD's check of the layout
# before it twice, with the cumulative limit lowered on every routing layer: to 190 for every
# pin, and to 118 for SRAM inputs, whose own wire takes up to 41% of the limit of 200. Each
# listed pin gets an sg13g2_antennanp beside it, and its net is routed again from scratch. The
# strict check of the final GDS judges the result.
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

# Sets the cumulative area ratio without a diode on every routing layer that has one.
proc antenna_set_limit {limit} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
    [$layer getDefaultAntennaRule] setCAR $limit
  }
}

# The pins over limit, as a list of iterms; with sram_only, pins on an SRAM alone.
proc antenna_pins_over {block limit report_file sram_only} {
  antenna_set_limit $limit
  set counted [check_antennas -report_file $report_file]
  lassign [antenna_violations $report_file] nets pins
  if {[llength $nets] != $counted} {
    error "$report_file lists [llength $nets] nets over $limit, against the check's $counted"
  }
  set found {}
  foreach pin_name $pins {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "no cell $inst_name for pin $pin_name in $report_file" }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "no pin $pin_name in $report_file" }
    if {$sram_only && ![[$inst getMaster] isBlock]} continue
    lappend found $iterm
  }
  puts "Nets over a cumulative ratio of $limit: $counted; pins listed[expr {$sram_only ? { on SRAMs} : {}}]: [llength $found]"
  return $found
}

set pins [antenna_pins_over $block 190 $reports/${output}_before_190.rpt 0]
lappend pins {*}[antenna_pins_over $block 118 $reports/${output}_before_118.rpt 1]
antenna_set_limit 200

source $::env(PROJECT_ROOT)/flow/diode_round.tcl
diode_round_open

# DIODES
# One beside each listed pin: an SRAM input's just beyond the halo under the pin, as
# flow/diodes.tcl places them, a cell's next to the cell on the pin's side.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set width [$diode_master getWidth]
set height [$diode_master getHeight]
set halo [expr {round($MACRO_HALO * [$block getDbUnitsPerMicron])}]
set report [open $reports/${output}_pins.rpt w]
set added {}
set done {}
set index 0
while {[$block findInst antenna_eco_diode_$index] ne "NULL"} { incr index }
foreach iterm $pins {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set key "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $done $key]} continue
  dict set done $key 1
  set box [$inst getBBox]
  lassign [macro_diode_pin_centre $iterm] px py
  if {[[$inst getMaster] isBlock]} {
    set x [expr {$px - $width / 2}]
    set y [expr {$py > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $halo : [$box yMin] - $halo - $height}]
  } else {
    set x [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $width : [$box xMax]}]
    set y [$box yMin]
  }
  set diode_name antenna_eco_diode_$index
  incr index
  set diode [odb::dbInst_create $block $diode_master $diode_name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  dict set added $diode_name [$net getName]
  puts $report "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) net [$net getName]: $diode_name"
}
close $report
puts "Diodes added at listed pins: [dict size $added]"
diode_round_close $block $added $output

# The same lists on the round's own layout, for its log; the database is written already.
antenna_pins_over $block 190 $reports/${output}_after_190.rpt 0
antenna_pins_over $block 118 $reports/${output}_after_118.rpt 1
antenna_set_limit 200
