source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/8_clock.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Sums the final overflow of a global route log; an unreadable log counts as a failure.
proc route_overflow {log} {
  set total ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical overflow]} {
      set total $overflow
    }
  }
  if {$total eq ""} { error "no congestion table in the global route output" }
  return $total
}

# REBUFFER STRINGS
# Setup repair after the tree can leave strings of dozens of rebuffer cells on one path, which
# legalization then spreads apart. They are taken out ahead of global routing, since removing
# them inside an incremental route crashes the router. remove_buffers with no name strips every
# buffer, so it is called only with names, escaped brackets becoming wildcards.
set strings {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)rebuffer\d+$} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} continue
  foreach pin [$input getITerms] {
    if {[$pin isOutputSignal] && [regexp {(^|/)rebuffer\d+$} [[$pin getInst] getName]]} {
      lappend strings [$inst getName] [[$pin getInst] getName]
    }
  }
}
set strings [lsort -unique $strings]
puts "Rebuffer cells in strings: [llength $strings]"
if {[llength $strings]} {
  remove_buffers {*}[lmap name $strings { string map {\\[ ? \\] ?} $name }]
}

# DIODES AT THE SRAM EDGES
# A diode beside each SRAM input and each gate that an SRAM output drives (flow/diodes.tcl),
# placed ahead of global routing so that every route joins it.
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set macro_diodes [macro_diode_insert $block 0]
macro_diode_legalize $block $macro_diodes
check_placement -verbose
macro_diode_report $block $reports/9_diodes_placed.rpt

set ROUTE_SETUP_LIMIT 0.3            ;# ns of setup miss at global route that detailed routing may start from

# ROUTING LAYERS
# Signals run on Metal2 to TopMetal1, and Metal1 only inside pin access. TopMetal2 belongs to
# the chip. ROUTE_LAYER_ADJUSTMENTS replaces the adjustments for trials at global route.
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  set LAYER_ADJUSTMENTS $::env(ROUTE_LAYER_ADJUSTMENTS)
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router may finish with overflow, so that its congestion table and markers are written.
# Any overflow then stops the stage ahead of detailed routing.
file delete -force $reports/9_congestion_markers.rpt
tee -file $reports/9_congestion.rpt -variable route_log {
  global_route -allow_congestion -verbose -congestion_report_file $reports/9_congestion_markers.rpt
}
set overflow [route_overflow $route_log]
puts "Global route overflow: $overflow"
if {$overflow > 0} {
  error "global route left $overflow overflow, see $reports/9_congestion_markers.rpt"
}

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/9_global_route.rpt
report_tns -digits 3 >> $reports/9_global_route.rpt
report_worst_slack -min -digits 3 >> $reports/9_global_route.rpt

# Setup repair keeps every buffer: removing one inside the incremental route corrupted the
# router's edge usage on the narrow outline (GRT-0229, usage 65535), as removing the rebuffer
# strings there did before.
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/9_congestion_markers.rpt
if {[file exists $reports/9_congestion_markers.rpt] && [file size $reports/9_congestion_markers.rpt] > 0} {
  error "incremental global route after repair left overflow, see $reports/9_congestion_markers.rpt"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports/9_global_route.rpt
report_tns -digits 3 >> $reports/9_global_route.rpt
report_worst_slack -min -digits 3 >> $reports/9_global_route.rpt
report_checks -path_delay max -corner slow -digits 3 > $reports/9_setup_slow_global.rpt
report_checks -path_delay min -corner fast -digits 3 > $reports/9_hold_fast_global.rpt

# Detailed routing takes most of an hour, so it starts only with setup nearly met here.
set global_setup [sta::worst_slack_cmd max]
if {$global_setup < -$ROUTE_SETUP_LIMIT * 1e-9} {
  save_stage 9_global_route
  error "setup at global route is [format %.3f [expr {$global_setup * 1e9}]] ns, beyond -$ROUTE_SETUP_LIMIT ns"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
check_antennas -report_file $reports/9_antenna_global.rpt

save_stage 9_global_route
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  exit
}

# DETAILED ROUTE
# The router takes its layers from set_routing_layers above.
set route_arguments [list \
  -output_drc $reports/9_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_arguments

# Diodes that detailed routing still needs cost another routing pass each.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
check_antennas -report_file $reports/9_antenna.rpt
macro_diode_report $block $reports/9_diodes.rpt

# FILL
# Plain fill cells only, since decap cells break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

if {![design_is_routed]} { error "nets left unrouted" }

# Written ahead of any extraction, which drops the router's patches.
save_stage 9_route
write_def $::env(BUILD_DIR)/9_route.def

# REPORTS
report_wire_length -summary -detailed_route > $reports/9_wire_length.rpt
report_design_area > $reports/9_summary.rpt
