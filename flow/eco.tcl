source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco"}]
set size_only [expr {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY)}]
# Each round reroutes the nets it touches, which moves a repaired path by some tens of ps, so
# the ECO repairs setup with a margin of its own.
set eco_setup_margin [expr {max($SETUP_SLACK_MARGIN, 0.05)}]

# Writes the round's database and DEF, reads both back, and only then writes a marker that the
# round ended. OpenROAD 26Q2 was seen to stop with signal 11 in GlobalRouter::endIncremental as
# the script ended, after the database and DEF were written (a trial round on the database of
# run route-lead-trim). The flow accepts that crash, and only that one, when the marker exists
# (flow/backend.mk); the read-back makes sure that the kept outputs are whole.
proc finish_round {output} {
  save_stage $output
  write_def $::env(BUILD_DIR)/$output.def
  set block [ord::get_db_block]
  set written [odb::dbDatabase_create]
  odb::read_db $written $::env(BUILD_DIR)/$output.odb
  set cells [llength [$block getInsts]]
  set nets [llength [$block getNets]]
  set read_cells [llength [[[$written getChip] getBlock] getInsts]]
  set read_nets [llength [[[$written getChip] getBlock] getNets]]
  if {$read_cells != $cells || $read_nets != $nets} {
    error "$output.odb reads back $read_cells cells and $read_nets nets, against $cells and $nets"
  }
  odb::dbDatabase_destroy $written
  set def [open $::env(BUILD_DIR)/$output.def]
  set components ""
  set ended 0
  while {[gets $def line] >= 0} {
    regexp {^COMPONENTS (\d+) ;} $line -> components
    if {[string trim $line] eq "END DESIGN"} { set ended 1 }
  }
  close $def
  if {$components != $cells || !$ended} {
    error "$output.def holds [expr {$components eq {} ? {no} : $components}] components against $cells, or no END DESIGN"
  }
  set marker [open $::env(BUILD_DIR)/$output.complete w]
  puts $marker "round $output written and read back: $cells cells, $nets nets"
  close $marker
  exit
}
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# PARASITICS
# As sign-off extracts: the same rules and cut resistances, with the capacitance scaled for
# the slow and fast corners (flow/extract.tcl). Read at nominal, the slow corner's setup was
# 0.7 ns better than sign-off's (run route-lead-trim: -0.253 against -0.941 ns). The
# extraction runs in a session of its own, since it rewrites the wires of the database it
# reads and the router then rejects them.
set ::env(EXTRACT_DB) $::env(BUILD_DIR)/$stage.odb
set ::env(EXTRACT_SPEF) $::env(BUILD_DIR)/${output}_input.spef
exec openroad -no_init -exit $::env(PROJECT_ROOT)/flow/extract.tcl > $::env(BUILD_DIR)/${output}_extract.log 2>@ stderr
read_corner_spefs $::env(EXTRACT_SPEF)

report_worst_slack -max -digits 3 > $reports/$output.rpt
report_tns -digits 3 >> $reports/$output.rpt
report_worst_slack -min -digits 3 >> $reports/$output.rpt

# CLONED DRIVERS
# The clock stage can leave a clone of a clock buffer or gate (clone_N_NAME) with its clock
# input open, so that the loads it took over get no clock. Each open input takes the net of
# the same pin on the original, and the clone's nets are routed again below.
set reconnected {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*/)?clone_[0-9]+_(.+)$} [$inst getName] -> path leaf]} continue
  set original_name $path$leaf
  set original [$block findInst $original_name]
  if {$original eq "NULL"} { error "[$inst getName] has no original $original_name" }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" || [$pin getIoType] ne "INPUT"} continue
    set net [[$original findITerm [[$pin getMTerm] getName]] getNet]
    if {$net eq "NULL"} { error "$original_name/[[$pin getMTerm] getName] is open too" }
    $pin connect $net
    dict set reconnected [$inst getName] $inst
    puts "Connected [$inst getName]/[[$pin getMTerm] getName] to [$net getName]"
  }
}

# A clone's name puts its prefix ahead of the hierarchy (clone_1_g_channel[6].u_jb/_2808_), so
# STA takes the prefix for a module and drops the clone's parasitics as read from SPEF
# (STA-1648, STA-1650). The prefix is moved beside the leaf name, for the clone and its nets.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {![regexp {^(clone(?:net)?_[0-9]+_)(.*/)([^/]+)$} [$object getName] -> prefix path leaf]} continue
  $object rename "$path$prefix$leaf"
}

# NOTHING TO FIX
# A database that meets both margins and every design rule is written out unchanged, fill and
# wires included.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# scan_mode is held by case analysis, which hides its net from the design-rule checks and from
# repair; it is lifted for both (see flow/resize.tcl).
unset_case_analysis [get_ports scan_mode]
tee -variable rule_report -file $reports/${output}_rules.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set_case_analysis 0 [get_ports scan_mode]
set rule_violations [regexp -all {VIOLATED} $rule_report]
puts "Design rule violations before the ECO: $rule_violations"
if {$setup_slack >= $SETUP_SLACK_MARGIN * 1e-9 && $hold_slack >= $HOLD_SLACK_MARGIN * 1e-9 && $rule_violations == 0
    && ![dict size $reconnected]} {
  puts "Nothing to fix: setup [format %.3f [expr {$setup_slack * 1e9}]] ns, hold [format %.3f [expr {$hold_slack * 1e9}]] ns"
  finish_round $output
}

# REPAIR
# Every cell's master is noted first, so that new and resized cells can be told apart. Pin
# swaps are left out, since a swapped pin keeps no wire of its own to be rerouted.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# TIED OUTPUTS
# An output that the design holds constant (pkt_tx_nbytes[1]) is driven by a tie cell, which
# buffer_ports leaves alone and repair does not buffer. A tie cell far from its port drives the
# whole wire with its weak output (5.4 ns of slew at placement in run eco-clock), so it is
# moved beside the port and legalized with the changed cells.
set moved_ties {}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} continue
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    if {abs($x - $px) + abs($y - $py) < 20 * $dbu} continue
    set nx [expr {min(max($px, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set ny [expr {min(max($py, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $nx $ny
    dict set moved_ties [$inst getName] $inst
    puts "Tie cell [$inst getName] moved beside port [$bterm getName]"
  }
}

# CLOCK
source $::env(PROJECT_ROOT)/flow/clock_eco.tcl
clock_eco_report "Clock before the ECO"
puts "Clock ECO: [clock_eco_drivers] tree buffers resized, [clock_eco_slew $size_only] buffers for slew, [clock_eco_skew] cells for skew, [clock_eco_sram_leads] for SRAM leads"
clock_eco_report "Clock after the clock ECO"

# Nets that repair makes or changes have no extracted parasitics, so their drivers are sized
# for pin loads alone: the second round of run route-lead-trim put sg13g2_buf_1 cells on nets
# of up to 291 fF, whose slew then read 1.8 ns. The ECO leaves that cell out, repairs with
# margins, and a later round measures each new net as routed. (Estimating the changed nets from
# placement re-estimated every net, and from global routing stopped on RSZ-0074.)
set_dont_use sg13g2_buf_1
# Margins cover the step from no wire to the routed wire (SRAM A_DIN pins read 1.0 ns against
# 0.476 at the typical corner, and A_DOUT pins 85.6 fF against 64, after the last round of run
# route-lead-trim).
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
if {$size_only} {
  # The last round only sizes and swaps on the paths it finds, so that it leaves no new net
  # unmeasured but its hold buffers, which drive one close load each.
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -repair_tns 100 -skip_gate_cloning \
    -sequence sizeup
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -repair_tns 100 -skip_gate_cloning \
    -skip_buffer_removal
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -skip_pin_swap

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "New or resized cells: [dict size $changed]"
set changed [dict merge $changed $reconnected $moved_ties]
if {![dict size $changed]} {
  global_route -end_incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  finish_round $output
}

# PLACEMENT
# Unchanged cells are locked while the new and resized ones are legalized among them. Where a
# crowded spot leaves no room (run eco-clock: 17 of 4,123 clock cells, DPL-0036), the
# legalizer runs again with every cell free, and each unchanged cell that it moved joins the
# changed ones, so that its nets are routed again too.
set locked {}
set places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set places [$inst getName] [$inst getLocation]
  }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked { $inst setPlacementStatus PLACED }
if {!$legal} {
  puts "Legalization with unchanged cells locked failed ($message); legalizing with every cell free"
  detailed_placement
  set moved 0
  foreach inst $locked {
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
      dict set changed [$inst getName] $inst
      incr moved
    }
  }
  puts "Unchanged cells moved: $moved"
}
global_connect

# REROUTE
# Nets on a changed cell lose their wires, so the router connects them afresh.
set rerouted {}
dict for {name inst} $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "Nets to reroute: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

set route_arguments [list \
  -output_drc $reports/${output}_drc.rpt \
  -verbose 1]
detailed_route {*}$route_arguments
source $::env(PROJECT_ROOT)/flow/antenna.tcl
repair_routed_antennas $route_arguments

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} { error "nets left unrouted after the ECO" }

finish_round $output
