source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/4_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEVEL-1 CLOCK GATES
# The level-1 gates stand by the clock root, each with the flop that drives its enable right
# beside it, so that the enable path to the gate is short. They are placed on legal sites and
# fixed before global placement.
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

save_stage 5_global_place
