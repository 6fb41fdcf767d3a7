source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(SYNTH_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# CLOCK GATE TEST ENABLE
# Synthesis ties SCE low inside the units. Every gate, the level-1 gates too, takes it from
# scan_en, so that shift clocks every flop whatever the enables hold.
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set tie_nets {}
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_MASTER} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
  if {$net ne "NULL"} {
    $pin disconnect
    lappend tie_nets $net
  }
  $pin connect $scan_enable
  incr gate_count
}
puts "Clock gates joined to $SCAN_ENABLE_PORT: $gate_count"
# The nets go by name: their handles are memory addresses, whose order changes from run to run,
# and the order of deletion decides which database slots the new tie cells of repair_tie_fanout
# take, and with it the order in which global placement sums (run release-4's placement differed
# from release-3's through this alone).
foreach net [lmap name [lsort -unique [lmap net $tie_nets { $net getName }]] { $block findNet $name }] {
  if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} continue
  foreach pin [$net getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $net
}

# TIE CELLS AND SYNTHESIS BUFFERS
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# OUTLINE
# The core holds the synthesized cells, the growth of the scan swap, an allowance for the
# clock tree and repair, and the macros, at the base utilization and aspect ratio. The narrow
# outline keeps the height and takes the width that gives its own utilization. Once the
# outline is frozen, BASE_OUTLINE holds the base core width and height.
set scan_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_map [$master getName]]} {
    set scan_master [$db findMaster [dict get $scan_map [$master getName]]]
    set scan_growth [expr {$scan_growth + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
  }
}
set needed [expr {($cell_area + $scan_growth) * $AREA_GROWTH + $macro_area}]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_height [expr {ceil(sqrt($needed / $UTILIZATION_BASE / $ASPECT_RATIO) / $row_height) * $row_height}]
set base_width [expr {ceil($needed / $UTILIZATION_BASE / $core_height / $site_width) * $site_width}]
if {[llength $BASE_OUTLINE] == 2} {
  lassign $BASE_OUTLINE base_width core_height
}
set narrow_width [expr {ceil($base_width * $UTILIZATION_BASE / $UTILIZATION_NARROW / $site_width) * $site_width}]
if {$NARROW_WIDTH ne ""} {
  set narrow_width $NARROW_WIDTH
}
set core_width [expr {$::env(OUTLINE) eq "narrow" ? $narrow_width : $base_width}]
puts [format "Cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "Core %.2f x %.2f um (base width %.2f, narrow width %.2f)" $core_width $core_height $base_width $narrow_width]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $CORE_MARGIN}] [expr {$core_height + 2 * $CORE_MARGIN}]] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# TRACKS
# Metal1 to Metal5 take the cells' own grid; TopMetal2 gets no tracks, since it belongs to the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# JITTER BUFFERS
# Two columns of four, in facing pairs around a pin channel: the lower macro is mirrored so
# its pins face up, the upper one stays upright with its pins down. Pairs stand back to back
# at one halo. The block sits against the east band.
set jitter_macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $JITTER_MASTER} continue
  $inst getName
}]]
if {[llength $jitter_macros] != 8} { error "expected 8 $JITTER_MASTER, found [llength $jitter_macros]" }
set jitter_master [$db findMaster $JITTER_MASTER]
set macro_width [um [$jitter_master getWidth]]
set macro_height [um [$jitter_master getHeight]]
# The narrow outline has less room west of the block for the channels' logic, so its pin
# channels are wider, its columns stand apart with rows between them, and its east band, which
# holds little but the port buffers, is narrower.
set pin_channel [expr {$::env(OUTLINE) eq "narrow" ? $PIN_CHANNEL_NARROW : $PIN_CHANNEL}]
set column_height [expr {4 * $macro_height + 2 * $pin_channel + $MACRO_HALO}]
if {$column_height + 2 * $MACRO_HALO > $core_height} { error "jitter-buffer columns ($column_height um) do not fit the core height" }
set block_bottom [expr {$core_bottom + round(($core_height - $column_height) / 2 / $row_height) * $row_height}]
set east_band [expr {$::env(OUTLINE) eq "narrow" ? $EAST_BAND_NARROW : $EAST_BAND}]
set column_gap [expr {$::env(OUTLINE) eq "narrow" ? $COLUMN_GAP_NARROW : $COLUMN_GAP}]
set block_right [expr {$core_right - $east_band}]
set column_left [list \
  [expr {floor(($block_right - 2 * $macro_width - $column_gap) / $site_width) * $site_width}] \
  [expr {floor(($block_right - $macro_width) / $site_width) * $site_width}]]
set row_offsets [list 0.0 \
  [expr {$macro_height + $pin_channel}] \
  [expr {2 * $macro_height + $pin_channel + $MACRO_HALO}] \
  [expr {3 * $macro_height + 2 * $pin_channel + $MACRO_HALO}]]
set row_orients {MX R0 MX R0}
foreach name $jitter_macros index {0 1 2 3 4 5 6 7} {
  set x [lindex $column_left [expr {$index / 4}]]
  set y [expr {$block_bottom + [lindex $row_offsets [expr {$index % 4}]]}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $row_orients [expr {$index % 4}]]
}

# EGRESS BUFFER
# Along the south edge of the west band, mirrored so that its pins face north.
set egress [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $EGRESS_MASTER} continue
  $inst getName
}]
if {[llength $egress] != 1} { error "expected one $EGRESS_MASTER, found [llength $egress]" }
place_macro -macro_name [lindex $egress 0] -location [list [expr {$core_left + $EGRESS_WEST}] $core_bottom] -orientation MX

# KEEP-OUTS
# Rows under the halos are cut, and a placement blockage over each halo keeps the global
# placer out of it too, since cells left there are dragged hundreds of microns by legalization.
set halo [expr {round($MACRO_HALO * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# PINS
# Pins are written out one by one, so that both outlines put every west, north and south
# pin on the same spot. East pins keep their height and follow the edge.
set die_right [um [[$block getDieArea] xMax]]
set die_top [um [[$block getDieArea] yMax]]
set pin_window [expr {$PIN_WINDOW_FRACTION * $UTILIZATION_BASE / $UTILIZATION_NARROW * $base_width}]
puts [format "North and south pin window ends at x = %.2f um" $pin_window]

proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc place_column {names layer x first pitch} {
  set y $first
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [snap $y 0.42]] -pin_size {0.6 0.3} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
proc place_row {names layer y first pitch} {
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [snap $x 0.48] $y] -pin_size {0.3 0.6} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west: line interface, channel 0 at the south end
set group_pitch [expr {$core_height / 8.0}]
for {set channel 0} {$channel < 8} {incr channel} {
  set names [lmap signal {line_rx_data line_rx_valid line_tx_req line_tx_data line_tx_valid} { format "%s\[%d\]" $signal $channel }]
  set first [expr {$core_bottom + ($channel + 0.5) * $group_pitch - 2 * 4.2}]
  place_column $names $WEST_LAYER 0 $first 4.2
}

# east: egress stream in the south half, ingress stream in the north half
set egress_pins [concat pkt_tx_ready pkt_tx_valid pkt_tx_sop pkt_tx_eop [bus pkt_tx_nbytes 3] [bus pkt_tx_chan 3] [bus pkt_tx_data 32]]
set ingress_pins [concat pkt_rx_ready pkt_rx_valid pkt_rx_sop pkt_rx_eop [bus pkt_rx_nbytes 3] [bus pkt_rx_chan 3] [bus pkt_rx_data 32]]
set east_pitch 4.2
place_column $egress_pins $EAST_LAYER $die_right [expr {$core_bottom + $core_height * 0.25 - [llength $egress_pins] * $east_pitch / 2}] $east_pitch
place_column $ingress_pins $EAST_LAYER $die_right [expr {$core_bottom + $core_height * 0.75 - [llength $ingress_pins] * $east_pitch / 2}] $east_pitch

# north: APB over the register file, then the fill levels, all inside the window
set apb_pins [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32]]
set north_pins [concat $apb_pins [bus fill_level 80]]
set north_last [expr {$pin_window - 10.0}]
set north_pitch [expr {floor(($north_last - $NORTH_FIRST) / ([llength $north_pins] - 1) / 0.48) * 0.48}]
if {$north_pitch < 0.96} { error "north pins do not fit between $NORTH_FIRST and $north_last um" }
place_row $north_pins $NORTH_LAYER $die_top $NORTH_FIRST $north_pitch

# south: scan inputs, controls, clocks and resets, scan outputs, around the clock root
set south_pins [concat [bus scan_in 8] scan_en scan_mode rst_core_n clk_core clk_apb rst_apb_n [bus scan_out 8]]
set south_pitch [expr {floor(($SOUTH_LAST - $SOUTH_FIRST) / ([llength $south_pins] - 1) / 0.48) * 0.48}]
place_row $south_pins $SOUTH_LAYER 0 $SOUTH_FIRST $south_pitch

set unplaced [lmap term [$block getBTerms] {
  if {[llength [$term getBPins]]} continue
  $term getName
}]
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

report_design_area
save_stage 2_floorplan
