source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/4_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEVEL-1 CLOCK GATES
# Through placement the level-1 gates stand by the clock root, each with the flop that drives
# its enable beside it, placed on legal sites and fixed, so that the enable logic gathers in the
# centre band. The clock stage then copies the gates and moves them to their loads.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_MASTER} continue
  if {![string match $LEVEL1_GATE_PATTERN [$inst getName]]} continue
  lappend names [$inst getName]
}
set gates [lmap name [lsort -dictionary $names] { $block findInst $name }]
puts "Level-1 clock gates: [llength $gates]"

set pairs {}
foreach gate $gates {
  set enable_flop ""
  set net [[$gate findITerm GATE] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] isSequential]} {
      set enable_flop [$pin getInst]
    }
  }
  if {$enable_flop eq ""} { puts "Note: [$gate getName] has no flop on its enable" }
  lappend pairs [list $gate $enable_flop]
}

set west [expr {round($CLOCK_ROOT_WEST * $dbu)}]
set east [expr {round($CLOCK_ROOT_EAST * $dbu)}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $west || [$box xMin] >= $east} continue
  set site_width [[$row getSite] getWidth]
  set first [expr {[$box xMin] + max(0, ($west - [$box xMin] + $site_width - 1) / $site_width * $site_width)}]
  list [$box yMin] $first [expr {min([$box xMax], $east)}] [$row getOrient] $site_width
}]]
set row_index 0
lassign [lindex $rows 0] y x row_east orient site_width
foreach pair $pairs {
  set width 0
  foreach inst $pair {
    if {$inst ne ""} { incr width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}] }
  }
  while {$x + $width > $row_east} {
    incr row_index
    if {$row_index >= [llength $rows]} { error "no room by the clock root for the level-1 gates" }
    lassign [lindex $rows $row_index] y x row_east orient site_width
  }
  foreach inst $pair {
    if {$inst eq ""} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  }
}

# GLOBAL PLACEMENT
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_placement -skip_io -density $PLACE_DENSITY -timing_driven -routability_driven

# SRAM READ DATA
# Every SRAM data output drives one register, which global placement leaves up to 340 um from
# its pin (run eco-clock: 7 outputs over their 64 fF load limit after routing). Each such load
# is put just outside the halo in front of its pin, in two staggered rows, and legalization
# takes it from there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($MACRO_HALO * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set outputs {}
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set pin_box [$pin getBBox]
    lappend outputs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $pin]
  }
  set index 0
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output x y pin
    set stagger [expr {$index % 2}]
    incr index
    if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
      set load_y [expr {[$box yMax] + $halo + $stagger * $row_height}]
    } else {
      set load_y [expr {[$box yMin] - $halo - (1 + $stagger) * $row_height}]
    }
    foreach load [[$pin getNet] getITerms] {
      if {$load eq $pin} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} continue
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $load_y
      incr moved
    }
  }
}
puts "SRAM output loads placed in front of their pins: $moved"

# TIE CELLS
# The floorplan stage gives every tied pin a tie cell of its own (3,188 tie-high and 1,335
# tie-low cells in run eco-clock, 0.4 point of utilization). Once placed, the ties of one
# master within a 40 um square share one cell, up to Liberty's fanout limit of 8. Ties that
# drive a port stay as they are.
set tie_square [expr {round(40 * $dbu)}]
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set squares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set net [$pin getNet] }
    }
    if {$net eq "" || $net eq "NULL" || [$net getBTermCount] > 0} continue
    lassign [$inst getLocation] x y
    dict lappend squares "[expr {$x / $tie_square}] [expr {$y / $tie_square}]" [list $inst $net]
  }
  set before 0
  set removed 0
  dict for {square ties} $squares {
    incr before [llength $ties]
    set keeper ""
    foreach tie $ties {
      lassign $tie inst net
      set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
      if {$keeper ne "" && [llength $loads] + [lindex $keeper 2] <= 8} {
        foreach pin $loads {
          $pin disconnect
          $pin connect [lindex $keeper 1]
        }
        lset keeper 2 [expr {[lindex $keeper 2] + [llength $loads]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      } else {
        set keeper [list $inst $net [llength $loads]]
      }
    }
  }
  puts "$master_name: $before cells, $removed merged into a neighbour"
}

save_stage 5_global_place
