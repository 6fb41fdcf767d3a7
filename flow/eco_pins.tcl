source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco5"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco6"}]
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# PARASITICS
set ::env(EXTRACT_DB) $::env(BUILD_DIR)/$stage.odb
set ::env(EXTRACT_SPEF) $::env(BUILD_DIR)/${output}_input.spef
exec openroad -no_init -exit $::env(PROJECT_ROOT)/flow/extract.tcl > $::env(BUILD_DIR)/${output}_extract.log 2>@ stderr
read_corner_spefs $::env(EXTRACT_SPEF)

# SLOW SRAM INPUTS
# The write data of the jitter buffers is one net per bit for two SRAMs that face each other
# across a pin channel, and a reroute in the crowded channel moves its slew by tenths of a ns:
# in run release-7 the fourth and fifth rounds each left a different A_DIN net of channels 2
# and 3 at 0.80 to 0.86 ns against 0.595. Each SRAM input above the bound below, as extracted,
# gets a buffer of its own in front of the pin, so the wire that reaches the pin is a few tens
# of microns whatever the channel does.
set pin_slew_bound 0.45e-9          ;# slow corner; the SRAM inputs' limit is 0.595 ns there
set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set row_height [$pin_buffer_master getHeight]
set slow_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $JITTER_MASTER || ref_name == $EGRESS_MASTER"] \
               -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
  set slew [expr {[get_property $pin slew_max] * 1e-9}]
  if {$slew > $pin_slew_bound} {
    lappend slow_pins [list $iterm $slew]
  }
}
puts "SRAM inputs over [format %.3f [expr {$pin_slew_bound * 1e9}]] ns of slew: [llength $slow_pins]"

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# PIN BUFFERS
# The buffer stands beyond the halo on the pin's side of the macro, and legalization settles
# it among the locked cells.
set halo [expr {round($MACRO_HALO * $dbu)}]
set rerouted {}
set changed {}
set index 0
foreach entry $slow_pins {
  lassign $entry iterm slew
  set macro [$iterm getInst]
  set net [$iterm getNet]
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found px py
  if {!$found} { error "[$macro getName]/[[$iterm getMTerm] getName] has no pin shape" }
  if {$py > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - $row_height}]
  }
  set name sram_pin_buffer_$index
  set buffer [odb::dbInst_create $block $pin_buffer_master $name]
  set pin_net [odb::dbNet_create $block sram_pin_net_$index]
  $iterm disconnect
  $iterm connect $pin_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pin_net
  $buffer setLocation $px $y
  $buffer setPlacementStatus PLACED
  dict set changed $name $buffer
  dict set rerouted [$net getName] 1
  dict set rerouted [$pin_net getName] 1
  puts "[$macro getName]/[[$iterm getMTerm] getName]: [format %.3f [expr {$slew * 1e9}]] ns, buffer $name"
  incr index
}
if {![dict size $changed]} {
  global_route -end_incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

# PLACEMENT
if {[dict size $changed]} {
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
  puts "Nets to reroute: [dict size $rerouted]"
  dict for {name unused} $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
  set route_arguments [list -output_drc $reports/${output}_drc.rpt -verbose 1]
  detailed_route {*}$route_arguments
  source $::env(PROJECT_ROOT)/flow/antenna.tcl
  repair_routed_antennas $route_arguments
  check_antennas -report_file $reports/${output}_antenna.rpt
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  if {![design_is_routed]} { error "nets left unrouted after the pin buffers" }
}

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
