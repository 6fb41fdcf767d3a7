source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/7_place.odb

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MAP BINS
set bin [expr {round(50 * $dbu)}]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set lines [expr {([$core dy] + $bin - 1) / $bin}]

# Adds the area of box (x0 y0 x1 y1, database units) to each bin of the array it overlaps.
proc add_area {array_name x0 y0 x1 y1} {
  upvar $array_name area
  global bin core columns lines
  set first_column [expr {max(0, ($x0 - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ($x1 - 1 - [$core xMin]) / $bin)}]
  set first_line [expr {max(0, ($y0 - [$core yMin]) / $bin)}]
  set last_line [expr {min($lines - 1, ($y1 - 1 - [$core yMin]) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set left [expr {[$core xMin] + $column * $bin}]
    set width [expr {min($x1, $left + $bin) - max($x0, $left)}]
    for {set line $first_line} {$line <= $last_line} {incr line} {
      set bottom [expr {[$core yMin] + $line * $bin}]
      set height [expr {min($y1, $bottom + $bin) - max($y0, $bottom)}]
      set key $column,$line
      if {![info exists area($key)]} { set area($key) 0.0 }
      set area($key) [expr {$area($key) + double($width) * $height}]
    }
  }
}

# Writes a map of array values, north line first, with a dot for bins left out.
proc write_map {channel array_name} {
  upvar $array_name value
  global bin core columns lines dbu
  for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    set text [format "y %6.0f |" [expr {([$core yMin] + $line * $bin) / double($dbu)}]]
    for {set column 0} {$column < $columns} {incr column} {
      if {[info exists value($column,$line)]} {
        append text [format " %4.2f" $value($column,$line)]
      } else {
        append text "    ."
      }
    }
    puts $channel $text
  }
}

# DENSITY
# Bins with less than half their area in rows are left out of the map: the SRAM read-data
# registers stand in two rows just outside the halos, and such slivers read full.
foreach row [$block getRows] {
  set box [$row getBBox]
  add_area row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  add_area cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set ranked {}
foreach key [array names row_area] {
  if {$row_area($key) < 0.5 * $bin * $bin} continue
  set density($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) / $row_area($key)}]
  lappend ranked [list $key $density($key)]
}
set report [open $reports/8_density.rpt w]
puts $report [format "Placed cell area over row area in 50 um bins from the core corner (%.2f, %.2f um)" \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
puts $report "\nDensest bins:"
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 19] {
  lassign [split [lindex $entry 0] ,] column line
  set left [expr {([$core xMin] + $column * $bin) / double($dbu)}]
  set bottom [expr {([$core yMin] + $line * $bin) / double($dbu)}]
  puts $report [format "  x %6.0f to %6.0f, y %6.0f to %6.0f um: %.2f" $left [expr {$left + 50}] $bottom [expr {$bottom + 50}] [lindex $entry 1]]
}
puts $report "\nMap, north first:"
write_map $report density
close $report

# GLOBAL ROUTE
# Run on the placed database to read congestion and wire-based timing; nothing is saved.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/8_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/8_global_route.rpt
report_tns -digits 3 >> $reports/8_global_route.rpt
report_checks -path_delay max -corner slow -digits 3 >> $reports/8_global_route.rpt

# GCELL USAGE
# The router counts its layer adjustments and blockages as usage, so an empty GCell reads
# about 0.5 and one over an SRAM reads 1.0 on the vertical layers.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [[ord::get_db] getTech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]} continue
  if {[$layer getRoutingLevel] > [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} continue
  lappend routing_layers $layer
}
for {set x_index 0} {$x_index < [llength $grid_x]} {incr x_index} {
  set column [expr {([lindex $grid_x $x_index] - [$core xMin]) / $bin}]
  if {$column < 0 || $column >= $columns} continue
  for {set y_index 0} {$y_index < [llength $grid_y]} {incr y_index} {
    set line [expr {([lindex $grid_y $y_index] - [$core yMin]) / $bin}]
    if {$line < 0 || $line >= $lines} continue
    foreach direction {HORIZONTAL VERTICAL} {
      set capacity($direction) 0.0
      set usage($direction) 0.0
    }
    foreach layer $routing_layers {
      set direction [$layer getDirection]
      set capacity($direction) [expr {$capacity($direction) + [$grid getCapacity $layer $x_index $y_index]}]
      set usage($direction) [expr {$usage($direction) + [$grid getUsage $layer $x_index $y_index]}]
    }
    set ratio [expr {max($usage(HORIZONTAL) / max(1.0, $capacity(HORIZONTAL)),
                         $usage(VERTICAL) / max(1.0, $capacity(VERTICAL)))}]
    set key $column,$line
    if {![info exists usage_sum($key)]} {
      set usage_sum($key) 0.0
      set gcells($key) 0
    }
    set usage_sum($key) [expr {$usage_sum($key) + $ratio}]
    incr gcells($key)
  }
}
foreach key [array names usage_sum] {
  set usage_mean($key) [expr {$usage_sum($key) / $gcells($key)}]
}
set report [open $reports/8_usage.rpt w]
puts $report "GCell usage over capacity, the larger of horizontal and vertical, mean per 50 um bin\n\nMap, north first:"
write_map $report usage_mean
close $report
