source $::env(PROJECT_ROOT)/flow/load.tcl

# Every STA warning raised while the constraints are read is a constraint that matched nothing
# or could not be applied, so reading them is checked apart from loading the libraries.
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(PROJECT_ROOT)/constraints/func.sdc"}]
set reports [file dirname $::env(CHECK_DB)]/reports
file mkdir $reports
set failures 0

# DATABASE AND LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $JITTER_MASTER $EGRESS_MASTER] {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(CHECK_DB)

# CONSTRAINTS
puts "CHECK constraints begin"
read_sdc $sdc_file
puts "CHECK constraints end"

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $reports/check_setup.rpt
set handle [open $reports/check_setup.rpt]
set setup_lines [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
if {[llength $setup_lines]} {
  puts "CHECK FAIL check_setup: [llength $setup_lines] lines in $reports/check_setup.rpt"
  foreach line [lrange $setup_lines 0 9] { puts "  $line" }
  incr failures
} else {
  puts "CHECK PASS check_setup: no unconstrained endpoint, unclocked register or loop"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL macro [$inst getName] is not fixed inside the core"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      puts "CHECK FAIL macro [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}
puts "CHECK macros: [llength $macros] placed"
if {[llength $macros] != 9} {
  puts "CHECK FAIL expected 9 macros"
  incr failures
}

# SUPPLIES
# Global placement leaves cells off their rows, so they are legalized here, in memory only,
# before the grid is traced to every cell pin.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK FAIL supply $net: $message"
    incr failures
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    if {[$pin getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} {
  puts "CHECK FAIL $unconnected supply pins on no net"
  incr failures
} else {
  puts "CHECK PASS every supply pin is on a net"
}

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
