# LAST ROUND: DIODES AT THE SRAM EDGES
# The ECO rounds buffer and reroute nets after the diodes of the routing stage were placed
# (flow/diodes.tcl): a pin buffer of flow/eco_pins.tcl takes an SRAM input onto a net of its
# own, for one. Each SRAM input and each gate that an SRAM output drives that has no diode
# within reach gets one here, and its net is routed again. The round's report gives every such
# pin's distance to its nearest diode; the strict antenna check of the GDS judges the result.
source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco6"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco7"}]
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

set added [macro_diode_insert $block 1 eco_diode]
if {[dict size $added]} {
  set moved [macro_diode_legalize $block $added]

  # REROUTE
  # The nets of the new diodes, and those of any cell that the legalizer moved.
  set rerouted {}
  dict for {name net_name} $added { dict set rerouted $net_name 1 }
  foreach name $moved {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set rerouted [$net getName] 1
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
  source $::env(PROJECT_ROOT)/flow/antenna.tcl
  repair_routed_antennas $route_arguments
} else {
  global_route -end_incremental
}
check_antennas -report_file $reports/${output}_antenna.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} { error "nets left unrouted after the diodes" }
macro_diode_report $block $reports/${output}_diodes.rpt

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
