source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set stage [expr {[info exists ::env(CORRELATE_STAGE)] ? $::env(CORRELATE_STAGE) : "9_route"}]
set spef $::env(CORRELATE_SPEF)
set run [expr {[info exists ::env(CORRELATE_RUN)] ? $::env(CORRELATE_RUN) : $stage}]
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# LIMITS
set ENDPOINTS 200
set ARRIVAL_LIMIT 50e-12             ;# 95th percentile of the clock arrival error
set WNS_LIMIT 0.3e-9                 ;# extracted setup WNS against global route's
set UNANNOTATED_LIMIT 0.001          ;# share of loaded nets the extraction may miss

set failures {}
set lines {}
proc line {text} { lappend ::lines $text }
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# Slow-corner arrival of each clk_core register's clock pin, by pin name.
proc arrivals {} {
  set found {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk_core]} { return {} }
  dict for {pin corners} [dict get $latencies clk_core] {
    if {[dict exists $corners slow]} { dict set found [get_full_name $pin] [dict get $corners slow] }
  }
  return $found
}

# Slow-corner setup slack at each endpoint given, or at the worst ENDPOINTS endpoints, by pin.
proc endpoint_slacks {{pins {}}} {
  set arguments [list -path_delay max -scenes slow -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $pins]} {
    lappend arguments -to $pins -group_path_count [llength $pins]
  } else {
    lappend arguments -group_path_count $::ENDPOINTS
  }
  set slacks {}
  foreach end [find_timing_paths {*}$arguments] {
    set pin [[$end vertex] pin]
    set slack [$end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
  }
  if {![llength $pins]} {
    set worst [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $::ENDPOINTS - 1}]]
    set slacks [dict create {*}$worst]
  }
  return $slacks
}

# Mean, 95th percentile and largest of the absolute differences of an estimate from extraction,
# with the mean of the signed ones.
proc errors {estimate extracted} {
  set signed {}
  dict for {key value} $extracted {
    if {![dict exists $estimate $key]} { return {} }
    lappend signed [expr {[dict get $estimate $key] - $value}]
  }
  if {![llength $signed]} { return {} }
  set absolute [lsort -real [lmap value $signed { expr {abs($value)} }]]
  set count [llength $absolute]
  set mean [expr {[tcl::mathop::+ {*}$signed] / $count}]
  set mean_absolute [expr {[tcl::mathop::+ {*}$absolute] / $count}]
  set p95 [lindex $absolute [expr {min($count - 1, int(ceil(0.95 * $count)) - 1)}]]
  return [list $count $mean $mean_absolute $p95 [lindex $absolute end]]
}

# Drivers whose net has a load but no extracted parasitics. Outputs that drive nothing (the
# tree's dummy loads, unused SRAM outputs and inputs) are left out.
proc unannotated {} {
  tee -quiet -variable report { report_parasitic_annotation -report_unannotated }
  set lines [split $report \n]
  set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
  if {$first < 0 || ![regexp {(\d+)} [lindex $lines $first] -> count] || [llength $lines] < $first + $count + 1} {
    error "cannot read the annotation report: [string range $report 0 200]"
  }
  set loaded {}
  foreach name [lrange $lines $first+1 $first+$count] {
    set name [string trim $name]
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend loaded $name
      continue
    }
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    lappend loaded $name
  }
  return $loaded
}

# EXTRACTION
read_corner_spefs $spef
set missing [unannotated]
set nets [llength [get_nets -quiet *]]
if {[llength $missing] > $UNANNOTATED_LIMIT * $nets} {
  error "[llength $missing] of $nets nets without extracted parasitics in [file tail $spef]"
}
set extracted_arrivals [arrivals]
set extracted_slacks [endpoint_slacks]
set extracted_wns [sta::worst_slack_cmd max]
if {![dict size $extracted_arrivals]} { error "no clk_core register has an arrival on the extraction" }

# PLACEMENT ESTIMATES
estimate_parasitics -placement
set placement_arrivals [arrivals]

# GLOBAL ROUTE ESTIMATES
# As the routing stage routes and estimates, on the routed stage's placement.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
set global_arrivals [arrivals]
set global_slacks [endpoint_slacks [dict keys $extracted_slacks]]
set global_wns [sta::worst_slack_cmd max]

# The extraction read again must give its own figures, or the estimates were not replaced.
read_corner_spefs $spef
if {abs([sta::worst_slack_cmd max] - $extracted_wns) > 1e-13} {
  lappend failures "extraction read again gives WNS [ns [sta::worst_slack_cmd max]] ns against [ns $extracted_wns] ns"
}

# REPORT
line "Correlation of $stage, run $run: estimates against [file tail $spef] at the slow corner"
line "[llength $missing] loaded nets without extracted parasitics[expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]"
line ""
line "CLK_CORE ARRIVALS (estimate less extraction, ps)"
line [format "%-16s %9s %9s %9s %9s %9s" estimate registers mean mean_abs p95_abs max_abs]
foreach {name estimate} [list placement $placement_arrivals global_route $global_arrivals] {
  set figures [errors $estimate $extracted_arrivals]
  if {![llength $figures]} {
    lappend failures "the $name estimate has no arrival at some register"
    continue
  }
  lassign $figures count mean mean_absolute p95 largest
  line [format "%-16s %9d %9s %9s %9s %9s%s" $name $count [ps $mean] [ps $mean_absolute] [ps $p95] [ps $largest] \
    [expr {$p95 > $ARRIVAL_LIMIT ? "  over" : ""}]]
  if {$p95 > $ARRIVAL_LIMIT} { lappend failures "$name arrivals off by [ps $p95] ps at the 95th percentile" }
}

line ""
line "SETUP AT THE $ENDPOINTS WORST EXTRACTED ENDPOINTS (estimate less extraction, ns)"
line [format "%-16s %9s %9s %9s %9s %9s" estimate endpoints mean mean_abs p95_abs max_abs]
set figures [errors $global_slacks $extracted_slacks]
if {![llength $figures]} {
  lappend failures "the global route estimate has no slack at some endpoint"
} else {
  lassign $figures count mean mean_absolute p95 largest
  line [format "%-16s %9d %9s %9s %9s %9s" global_route $count [ns $mean] [ns $mean_absolute] [ns $p95] [ns $largest]]
}
line ""
line [format "WNS: global route %s ns, extracted %s ns, difference %s ns%s" [ns $global_wns] [ns $extracted_wns] \
  [ns [expr {$extracted_wns - $global_wns}]] [expr {abs($extracted_wns - $global_wns) > $WNS_LIMIT ? "  over" : ""}]]
if {abs($extracted_wns - $global_wns) > $WNS_LIMIT} {
  lappend failures "extracted WNS [ns [expr {$extracted_wns - $global_wns}]] ns from global route's"
}

# Per register and endpoint, for plots and tables
set table [open $reports/correlate_${stage}_registers.tsv w]
puts $table "pin\textracted_ns\tplacement_ns\tglobal_route_ns"
dict for {pin time} $extracted_arrivals {
  puts $table [join [list $pin [ns $time] [ns [dict get $placement_arrivals $pin]] [ns [dict get $global_arrivals $pin]]] \t]
}
close $table
set table [open $reports/correlate_${stage}_endpoints.tsv w]
puts $table "pin\textracted_ns\tglobal_route_ns"
dict for {pin slack} $extracted_slacks {
  puts $table [join [list [get_full_name $pin] [ns $slack] [ns [dict get $global_slacks $pin]]] \t]
}
close $table

line ""
line [expr {[llength $failures] ? "CORRELATION FAIL: [join $failures {; }]" : "CORRELATION PASS"}]
set report [open $reports/correlate_$stage.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} { exit 1 }
