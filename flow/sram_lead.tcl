# SRAM INTERFACE
# The lead of a jitter-buffer SRAM is the mean arrival of its interface flops less the arrival
# at its clock pin. Both the flops and the SRAM hang below the channel's level-1 gate.
proc interface_flops {macro} {
  set registers {}
  foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] *BIST*]
  set outputs [get_pins $macro/A_DOUT*]
  set flops {}
  foreach pin [concat [get_fanin -to $inputs -flat -startpoints_only] [get_fanout -from $outputs -flat -endpoints_only]] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set name [get_full_name $cell]
    if {![dict exists $registers $name] || ![llength [get_pins -quiet $name/CLK]]} continue
    dict set flops $name 1
  }
  return [dict keys $flops]
}

# The level-1 gate above a clock pin, through buffers, the balance stage's delay cells and leaf
# gates; empty on the trunk.
proc level1_gate {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {$master eq $::CLOCK_GATE_MASTER} {
      if {[string match $::LEVEL1_GATE_PATTERN [$cell getName]]} { return [$cell getName] }
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return ""
}

# Interface flops of an SRAM on its own channel branch.
proc branch_flops {macro} {
  set block [ord::get_db_block]
  set gate [level1_gate [[$block findInst $macro] findITerm A_CLK]]
  set flops {}
  foreach flop [interface_flops [string map {\\ {}} $macro]] {
    set flop_gate [level1_gate [[sta::sta_to_db_inst [get_cells $flop]] findITerm CLK]]
    if {$gate ne "" && $flop_gate eq $gate} { lappend flops $flop }
  }
  return $flops
}
