# CLOCK TRUNK
# An ungated trunk carries clk_core from its pin to one tap per clock region, and every register
# of a region hangs below its tap. The taps stand on two spines, the centre lines of the pin
# channels, which are the only rows that cross the jitter-buffer block. Along a spine the trunk
# is a binary tree of equal segments, and a stem from the pin feeds both spines through equal
# branches, so every tap sees the same stages and the same wire. Level-1 gates are cloned per
# region and stand at their loads below the taps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# SPINES
# The pin channels lie between the facing SRAM pairs of a column: a mirrored SRAM below, pins
# up, and an unmirrored one above it, pins down.
set jitter_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $JITTER_MASTER} continue
  set box [$inst getBBox]
  lappend jitter_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
set block_west [tcl::mathfunc::min {*}[lmap box $jitter_boxes { lindex $box 0 }]]
set west_column [lsort -real -index 1 [lmap box $jitter_boxes {
  if {[lindex $box 0] != $block_west} continue
  set box
}]]
set spines {}
foreach lower [lrange $west_column 0 end-1] upper [lrange $west_column 1 end] {
  if {[lindex $lower 4] ne "MX" || [lindex $upper 4] ne "R0"} continue
  lappend spines [expr {([lindex $lower 3] + [lindex $upper 1]) / 2.0}]
}
if {[llength $spines] != 2} { error "expected two pin channels in the jitter-buffer block, found [llength $spines]" }
lassign $spines spine_south spine_north
set spine_middle [expr {($spine_south + $spine_north) / 2.0}]

# TAP POSITIONS
# Eight taps a spine, at the centres of eight equal columns of the core; a tap's region is its
# column on its side of the middle between the spines.
set core_west [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_west}]
set core_centre [expr {$core_west + $core_width / 2.0}]
set tap_columns 8
set stem_x [expr {min($core_centre, $block_west - $MACRO_HALO - $TRUNK_STEM_CLEARANCE)}]

proc tap_name {spine column} { return "${spine}_$column" }
proc tap_of {x y} {
  global core_west core_width tap_columns spine_middle
  set column [expr {min($tap_columns - 1, max(0, int(($x - $core_west) / $core_width * $tap_columns)))}]
  return [tap_name [expr {$y < $spine_middle ? "south" : "north"}] $column]
}

# LEAF GATE COPIES
# Global placement splits some registers banks far apart (run trunk-5: one leaf gate's six flops
# at x 1,904 to 1,976 um and at 3,767 um), and a leaf gate then drives its bank over that wire.
# A leaf gate whose loads spread over more than leaf_spread (um) gets a copy for each region that
# holds any of them, beside the load nearest the group's centre, with the gate's clock, enable
# and test enable.
set leaf_spread 400.0
proc load_spread {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc nearest_centre {pins} {
  set points [lmap pin $pins {
    lassign [[$pin getInst] getLocation] x y
    list [um $x] [um $y]
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  return [lrange [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
  }]] 0] 1 2]
}

set leaf_copies 0
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_MASTER} continue
  if {[string match $LEVEL1_GATE_PATTERN [$inst getName]]} continue
  lappend leaf_gates $inst
}
foreach gate $leaf_gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL" || [load_spread $output] <= $leaf_spread} continue
  set groups {}
  foreach pin [$output getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    dict lappend groups [tap_of [um $x] [um $y]] $pin
  }
  set regions [lsort -integer -decreasing -index 1 [lmap {tap pins} $groups { list $tap [llength $pins] }]]
  foreach entry [lrange $regions 1 end] {
    set tap [lindex $entry 0]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$tap"]
    set copy_net [odb::dbNet_create $block "[$output getName]_$tap"]
    $copy_net setSigType CLOCK
    foreach term {CLK GATE SCE} { [$copy findITerm $term] connect [[$gate findITerm $term] getNet] }
    [$copy findITerm GCLK] connect $copy_net
    foreach pin [dict get $groups $tap] {
      $pin disconnect
      $pin connect $copy_net
    }
    lassign [nearest_centre [dict get $groups $tap]] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
  lassign [nearest_centre [dict get $groups [lindex $regions 0 0]]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
puts "Leaf gates copied per region: $leaf_copies copies"

# CLOCK SINKS
# Every pin on the clock port's net is a level-1 gate, a leaf gate or a register. The jitter-buffer
# SRAM pins were set aside already and join their branch after the tree.
set root_net [[$block findBTerm clk_core] getNet]
set gate_loads {}
set ungated_loads {}
foreach pin [$root_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq $CLOCK_GATE_MASTER && [string match $LEVEL1_GATE_PATTERN [$inst getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      dict lappend gate_loads [$inst getName] [list [tap_of [um $x] [um $y]] $load [um $x] [um $y]]
    }
  } else {
    dict lappend ungated_loads $inst $pin
  }
}

# GATE CLONES
# A gate keeps one copy for each region that holds at least CLONE_MIN_LOADS of its loads; fewer
# loads join the nearest copy. Each copy shares the gate's enable and test enable, so the
# netlist keeps its function, and stands at the centre of its loads. The original cell serves
# the region with the most loads, and the enable flop moves beside it, since it is clocked from
# that region's tap like every other register.
set tap_sinks {}
set clone_count 0
set drive_count 0
set gate_drive_master [[ord::get_db] findMaster $GATE_DRIVER]
foreach gate_name [lsort -dictionary [dict keys $gate_loads]] {
  set gate [$block findInst $gate_name]
  set groups {}
  foreach load [dict get $gate_loads $gate_name] { dict lappend groups [lindex $load 0] $load }
  set regions [lsort -integer -decreasing -index 1 [lmap {tap loads} $groups { list $tap [llength $loads] }]]
  set kept [lmap entry $regions {
    if {[lindex $entry 1] < $CLONE_MIN_LOADS && $entry ne [lindex $regions 0]} continue
    lindex $entry 0
  }]
  set centres {}
  foreach tap $kept {
    set loads [dict get $groups $tap]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 3 }]] / [llength $loads]}]
    # The centre of a group that lies on both sides of an SRAM falls on the SRAM, and the
    # legalizer then parted a copy from its buffer by the SRAM's height (run trunk-4: 195 fF
    # between them). The copy stands at the load nearest the centre instead.
    set nearest [lindex [lsort -real -index 0 [lmap load $loads {
      list [expr {abs([lindex $load 2] - $x) + abs([lindex $load 3] - $y)}] [lindex $load 2] [lindex $load 3]
    }]] 0]
    dict set centres $tap [lrange $nearest 1 2]
  }
  set members {}
  dict for {tap loads} $groups {
    foreach load $loads {
      lassign $load - pin x y
      set best ""
      set best_distance 1e12
      dict for {candidate centre} $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$candidate eq $tap} { set distance -1 }
        if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
      }
      dict lappend members $best $pin
    }
  }

  set enable_net [[$gate findITerm GATE] getNet]
  set test_net [[$gate findITerm SCE] getNet]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  foreach tap $kept {
    if {$tap eq [lindex $kept 0]} {
      set copy $gate
      set output [[$gate findITerm GCLK] getNet]
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "${gate_name}_$tap"]
      set output [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$tap"]
      $output setSigType CLOCK
      [$copy findITerm GATE] connect $enable_net
      [$copy findITerm SCE] connect $test_net
      [$copy findITerm GCLK] connect $output
      foreach pin [dict get $members $tap] {
        $pin disconnect
        $pin connect $output
      }
      incr clone_count
    }
    lassign [dict get $centres $tap] x y
    $copy setPlacementStatus PLACED
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

    # A gate's output is weak: in run trunk-3 a copy drove 208 fF of wire to its first
    # buffer, 1.3 ns of slew at the slow corner. A strong buffer beside each copy drives the
    # copy's loads, so the gate sees one short wire.
    set drive [odb::dbInst_create $block $gate_drive_master clock_gate_drive_$drive_count]
    set drive_net [odb::dbNet_create $block clock_gate_drive_${drive_count}_net]
    $drive_net setSigType CLOCK
    foreach pin [$output getITerms] {
      if {[$pin isOutputSignal]} continue
      $pin disconnect
      $pin connect $drive_net
    }
    [$drive findITerm A] connect $output
    [$drive findITerm X] connect $drive_net
    $drive setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $drive setPlacementStatus PLACED
    incr drive_count
    dict lappend tap_sinks $tap [$copy findITerm CLK]
    puts [format "  %s at %s: %d loads, %.0f %.0f um" [$copy getName] $tap [llength [dict get $members $tap]] $x $y]
  }

  foreach pin [$enable_net getITerms] {
    if {![$pin isOutputSignal]} continue
    set flop [$pin getInst]
    if {![[$flop getMaster] isSequential]} continue
    lassign [$gate getLocation] x y
    $flop setPlacementStatus PLACED
    $flop setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  }
}
puts "Level-1 gates: [dict size $gate_loads], copies added: $clone_count, drive buffers: $drive_count"

# UNGATED REGIONS
# Ungated registers and leaf gates, the moved enable flops too, sit below a stage of their own
# in each region: a small buffer where a gate copy stands and a strong one where its buffer
# does, so that they reach the same depth below the tap as the gated registers. Without it the
# balance stage padded the ungated east regions by 2.3 ns of chains, whose error grew with
# their length (run trunk-int: ingress registers 0.6 ns late as extracted).
set ungated_groups {}
dict for {inst pin} $ungated_loads {
  lassign [$inst getLocation] x y
  dict lappend ungated_groups [tap_of [um $x] [um $y]] $pin
}
set stage_master [[ord::get_db] findMaster sg13g2_buf_1]
dict for {tap pins} $ungated_groups {
  lassign [nearest_centre $pins] x y
  set stage [odb::dbInst_create $block $stage_master clock_ungated_$tap]
  set stage_net [odb::dbNet_create $block clock_ungated_${tap}_net]
  $stage_net setSigType CLOCK
  set drive [odb::dbInst_create $block $gate_drive_master clock_gate_drive_$drive_count]
  set drive_net [odb::dbNet_create $block clock_gate_drive_${drive_count}_net]
  $drive_net setSigType CLOCK
  incr drive_count
  [$stage findITerm X] connect $stage_net
  [$drive findITerm A] connect $stage_net
  [$drive findITerm X] connect $drive_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $drive_net
  }
  foreach cell [list $stage $drive] {
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
  }
  dict lappend tap_sinks $tap [$stage findITerm A]
}
puts "Ungated regions: [dict size $ungated_groups]"

# TRUNK
# Every branch point is a TRUNK_BUFFER, and a segment longer than TRUNK_SEGMENT gets repeaters
# at equal spacing, so branches of one level keep the same stages. Branches that reach no used
# tap are left out.
set trunk_master [[ord::get_db] findMaster $TRUNK_BUFFER]
set trunk_cells 0
proc trunk_buffer {name x y input} {
  global block trunk_master dbu trunk_cells
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$name]
  set net [odb::dbNet_create $block clock_trunk_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr trunk_cells
  return $net
}

# Drives a Manhattan path of points from net input, with repeaters so that no segment is
# longer than TRUNK_SEGMENT, and returns the net at the last point.
proc trunk_path {name input points} {
  global TRUNK_SEGMENT
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set segments [expr {max(1, int(ceil($length / $TRUNK_SEGMENT - 1e-6)))}]
  set net $input
  for {set index 1} {$index <= $segments} {incr index} {
    lassign [point_along $points [expr {$length * $index / $segments}]] x y
    set net [trunk_buffer "${name}_$index" $x $y $net]
  }
  return $net
}

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step + 1e-6} {
      set fraction [expr {$step > 0 ? $distance / $step : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

proc used_taps {spine first last} {
  set used 0
  for {set column $first} {$column <= $last} {incr column} {
    if {[dict exists $::tap_sinks [tap_name $spine $column]]} { incr used }
  }
  return $used
}

# Binary tree along a spine over tap columns first to last, from net input at x.
proc spine_tree {spine input x first last} {
  global core_west core_width tap_columns
  if {![used_taps $spine $first $last]} return
  if {$first == $last} {
    dict set ::tap_nets [tap_name $spine $first] $input
    return
  }
  set middle [expr {($first + $last + 1) / 2}]
  foreach {low high} [list $first [expr {$middle - 1}] $middle $last] {
    if {![used_taps $spine $low $high]} continue
    set centre [expr {$core_west + $core_width * ($low + $high + 1) / 2.0 / $tap_columns}]
    set y [dict get $::spine_y $spine]
    set net [trunk_path "${spine}_${low}_$high" $input [list [list $x $y] [list $centre $y]]]
    spine_tree $spine $net $centre $low $high
  }
}

set spine_y [dict create south $spine_south north $spine_north]
set tap_nets {}
set pin_x [um [[[$block findBTerm clk_core] getBBox] xMin]]
set pin_y [um [$core yMin]]
foreach pin [$root_net getITerms] { $pin disconnect }
set stem [trunk_path stem $root_net [list [list $pin_x $pin_y] [list $stem_x $pin_y] [list $stem_x $spine_middle]]]
foreach spine {south north} {
  set y [dict get $spine_y $spine]
  set net [trunk_path $spine $stem [list [list $stem_x $spine_middle] [list $stem_x $y] [list $core_centre $y]]]
  spine_tree $spine $net $core_centre 0 [expr {$tap_columns - 1}]
}

# The last buffer of each branch, at the centre of its column, drives the region's sinks.
dict for {tap net} $tap_nets {
  foreach pin [dict get $tap_sinks $tap] { $pin connect $net }
}
puts [format "Clock trunk: %d cells, %d taps, spines at y %.1f and %.1f um, stem at x %.1f um" \
  $trunk_cells [dict size $tap_nets] $spine_south $spine_north $stem_x]
dict for {tap net} $tap_nets {
  puts [format "  tap %s: %d sinks" $tap [llength [dict get $tap_sinks $tap]]]
}
detailed_placement

# The legalizer can find no room for a strong buffer beside a gate copy on a sliver of rows
# and puts it far away (run trunk-7: 900 um, across an SRAM). A copy or stage that ends up over
# 20 um from its buffer moves beside the buffer instead, since its own input net is built by
# the tree builder wherever it stands.
set rejoined 0
foreach drive [$block getInsts] {
  if {![string match clock_gate_drive_* [$drive getName]]} continue
  set source [[[$drive findITerm A] getNet] getFirstOutput]
  if {$source eq "NULL"} continue
  set cell [$source getInst]
  lassign [$drive getLocation] x y
  lassign [$cell getLocation] cell_x cell_y
  if {abs($x - $cell_x) + abs($y - $cell_y) <= 20 * $dbu} continue
  $cell setPlacementStatus PLACED
  $cell setLocation $x $y
  incr rejoined
}
puts "Gate copies moved beside their buffers: $rejoined"
if {$rejoined} { detailed_placement }
# Later legalization moves other cells around the trunk, the gate copies and their buffers,
# which keep their places.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set copy [expr {[[$inst getMaster] getName] eq $CLOCK_GATE_MASTER && [string match $LEVEL1_GATE_PATTERN $name]}]
  if {$copy || [string match clock_trunk_* $name] || [string match clock_gate_drive_* $name] || [string match clock_ungated_* $name]} {
    $inst setPlacementStatus FIRM
  }
}
