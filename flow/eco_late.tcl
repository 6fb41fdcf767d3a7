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

# LATE REGISTERS
# The size-only round cannot move a register that the second round's chains made late, and in
# shift every register is a port register, held within 0.6 ns of the mean (run clean-base:
# one register 0.655 ns after the mean after the third round's clock pass). A register later
# than the mean by more than late_bound takes its clock from the input net of its clock net's
# buffer instead, which skips that one stage, where the input net has room under the fanout
# limit of 8. No cell is added or resized, so the round leaves no new net unmeasured.
source $::env(PROJECT_ROOT)/flow/clock_eco.tcl
set late_bound 0.5e-9
clock_eco_report "Clock before the late round"
set moved {}
set rerouted {}
dict for {clock pins} [clock_eco_arrivals] {
  set times [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict for {pin arrival} $pins {
    if {$arrival - $mean <= $late_bound} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      puts [format "  late: %s %.3f ns after the mean, clock from %s, left as it is" [get_full_name $pin] \
        [expr {($arrival - $mean) * 1e9}] $master]
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if {[$parent getITermCount] > 8} {
      puts [format "  late: %s %.3f ns after the mean, %s full, left as it is" [get_full_name $pin] \
        [expr {($arrival - $mean) * 1e9}] [$parent getName]]
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    dict set moved [[$iterm getInst] getName] [$iterm getInst]
    dict set rerouted [$net getName] $net
    dict set rerouted [$parent getName] $parent
    puts [format "  late: %s %.3f ns after the mean, moved ahead of %s" [get_full_name $pin] \
      [expr {($arrival - $mean) * 1e9}] [$buffer getName]]
  }
}
puts "Late registers moved: [dict size $moved]"

# A buffer whose every load moved ahead of it drives nothing, and is taken out with its net.
dict for {name net} $rerouted {
  if {[$net getITermCount] > 1} continue
  set driver [$net getFirstOutput]
  puts "  removed [[$driver getInst] getName], which drove nothing"
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  dict unset rerouted $name
}
clock_eco_report "Clock after the late round"

# REROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[dict size $moved]} {
  remove_fillers
  global_route -start_incremental
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
  set route_arguments [list -output_drc $reports/${output}_drc.rpt -verbose 1]
  detailed_route {*}$route_arguments
  # a moved clock pin lengthens its new net, which can break an antenna rule (first attempt
  # of this round in run clean-base: clock_eco_net19259, ratio 260.65 on Metal3)
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route {*}$route_arguments
    incr antenna_rounds
  }
  check_antennas -report_file $reports/${output}_antenna.rpt
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  if {![design_is_routed]} { error "nets left unrouted after the late round" }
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
