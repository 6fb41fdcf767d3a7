source $::env(PROJECT_ROOT)/flow/load.tcl

# Constraints, unconstrained endpoints and unmatched names are judged by signoff --early on
# the same database. This check covers what that leaves out before routing: the macros'
# placement and the supply connection of every cell.
set failures 0
read_lef $platform_dir/lef/sg13g2_tech.lef
read_db $::env(CHECK_DB)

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
