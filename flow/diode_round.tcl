# DIODE ROUNDS
# The steps that the two diode rounds (flow/eco_diodes.tcl, flow/eco_antenna.tcl) share, on a
# routed database read with flow/load.tcl and flow/diodes.tcl.

# Opens the round: fill out, the incremental global route begun.
proc diode_round_open {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENTS
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  foreach {layer adjustment} $LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental
}

# Legalizes the new diodes in added (a dict of diode names to net names), routes their nets
# again with those of any cell that the legalizer moved, repairs antennas as the ECO rounds do,
# then fills, checks and writes the round's database and DEF, reads them back and writes its
# marker (as flow/eco.tcl does).
proc diode_round_close {block added output} {
  set reports $::env(BUILD_DIR)/reports
  if {[dict size $added]} {
    set moved [macro_diode_legalize $block $added]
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
  if {![design_is_routed]} { error "nets left unrouted after the diodes of $output" }
  macro_diode_report $block $reports/${output}_diodes.rpt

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
}
