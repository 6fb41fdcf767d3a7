source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/5_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock net back through clock gates and buffers to the port that feeds it.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[[$pin getMTerm] getName] in {CLK A}} { set next [$pin getNet] }
    }
    if {$next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

proc output_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq $APB_CLOCK_PORT} {
    lappend apb_flops $inst
  } elseif {$port ne ""} {
    lappend core_flops $inst
  } else {
    error "no clock port found for [$inst getName]"
  }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "Scan flops: $total ([llength $apb_flops] on $APB_CLOCK_PORT)"

# ORDER BY PLACEMENT
# Flops are taken in a serpentine over horizontal strips, and each chain is a run of it, so
# that a chain stays in one area and its wires stay short.
set strip [expr {60 * $dbu}]
proc serpentine {insts strip} {
  set keyed [lmap inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    list $band [expr {$band % 2 ? -$x : $x}] $inst
  }]
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
set core_order [serpentine $core_flops $strip]
set apb_order [serpentine $apb_flops $strip]

# Chains differ in length by one flop at most. The clk_apb flops end the last chain.
set base_length [expr {$total / $SCAN_CHAINS}]
set longer [expr {$total % $SCAN_CHAINS}]
set chains {}
set start 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set length [expr {$base_length + ($chain < $longer ? 1 : 0)}]
  if {$chain == $SCAN_CHAINS - 1} {
    if {[llength $apb_flops] > $length} { error "the $APB_CLOCK_PORT flops do not fit one chain" }
    set members [concat [lrange $core_order $start end] $apb_order]
  } else {
    set members [lrange $core_order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  # No chain may end on the first stage of a synchronizer.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $SYNC_FIRST_STAGE_PATTERN [[lindex $members $index] getName]]} break
  }
  if {$index < 0} { error "chain $chain holds only synchronizer stages" }
  if {$index != $last} {
    set swap [lindex $members $index]
    lset members $index [lindex $members $last]
    lset members $last $swap
  }
  lappend chains $members
}

# STITCHING
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster $LOCKUP_MASTER]
set scan_out_master [$db findMaster sg13g2_and2_1]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set record [open $::env(BUILD_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set members [lindex $chains $chain]
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set position 0
  foreach inst $members {
    if {$previous ne "" && $inst eq [lindex $apb_order 0] && [lsearch -exact $apb_order $previous] < 0} {
      # Lockup latch between the domains: transparent while clk_core is low, so the last
      # clk_core flop's data is held for half a period before clk_apb can take it.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm D] connect $input_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_tie]
      set tie_net [odb::dbNet_create $block scan_lockup_${chain}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set input_net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $input_net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts $record "$chain\t-\t[$latch getName]\tlockup"
    }
    [$inst findITerm SCD] connect $input_net
    set input_net [output_net $inst Q]
    puts $record "$chain\t$position\t[$inst getName]\t[expr {[lsearch -exact $apb_order $inst] < 0 ? {clk_core} : $APB_CLOCK_PORT}]"
    set previous $inst
    incr position
  }

  # The RTL ties scan_out low. The port takes the chain's last flop through an AND with
  # scan_mode instead, so that it stays low in functional use, as the RTL has it.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  set gate [odb::dbInst_create $block $scan_out_master scan_out_gate_$chain]
  [$gate findITerm A] connect $input_net
  [$gate findITerm B] connect $scan_mode_net
  set output_net [odb::dbNet_create $block scan_out_$chain]
  [$gate findITerm X] connect $output_net
  $output connect $output_net
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
    set loads 0
    foreach pin [$tied getITerms] {
      if {[$pin isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach pin [$tied getITerms] { odb::dbInst_destroy [$pin getInst] }
      odb::dbNet_destroy $tied
    }
  }
  puts "Chain $chain: [llength $members] flops"
}
close $record

# The lockup latches and their ties join the supply nets like every other cell.
global_connect

save_stage 6_scan_stitch
