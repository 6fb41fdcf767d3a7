# DESIGN
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)

# CONSTRAINTS
# The tree is built, so the functional SDC takes its port budgets from propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set listing $::env(POWER_REPORT).annotation
report_activity_annotation -report_unannotated > $listing
set stream [open $listing]
set annotation [split [read $stream] "\n"]
close $stream
file delete $listing

set origins {}
set unannotated {}
set in_list 0
foreach line $annotation {
  if {[string match "Unannotated pins:*" $line]} {
    set in_list 1
  } elseif {$in_list && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  } elseif {[regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
    dict set origins $origin $count
  }
}

# Pins of the ungated clock network take the SDC clock's activity, which equals the run's. A
# gated clock pin that the VCD misses would take a propagated estimate, so clock pins are
# counted on their own.
set clock_pins_total 0
set clock_pins_annotated 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} continue
  incr clock_pins_total
  if {![dict exists $unannotated [get_full_name $pin]]} { incr clock_pins_annotated }
}

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report "vcd $::env(POWER_VCD) scope $::env(POWER_SCOPE)"
set pins_total [tcl::mathop::+ {*}[dict values $origins]]
puts $report "annotated_pins [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}] of $pins_total"
puts $report "annotated_clock_pins $clock_pins_annotated of $clock_pins_total"
dict for {origin count} $origins { puts $report "pins_by_origin $origin $count" }
close $report
report_power -digits 5 >> $::env(POWER_REPORT)

set report [open $::env(POWER_REPORT) a]
foreach master $::env(POWER_MACROS) {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    set power [sta::instance_power $instance [sta::cmd_scene]]
    puts $report "macro_instance [get_full_name $instance] $master [lindex $power 3]"
  }
}
puts $report "power_report_end"
close $report
