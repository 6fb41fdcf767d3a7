# DIODES AT THE SRAM EDGES
# OpenROAD's antenna check reads an SRAM input as its LEF gives it, a gate area and a partial
# metal area on Metal2, and does not see the macro's own metal and gates; the strict antenna
# check of the GDS (checks/antenna_check.py) reads them. A diode or a driver protects a gate
# only from the metal layer that joins it, and a new route moves a fault to another net. So
# every signal input of an SRAM gets an sg13g2_antennanp of its own beside the pin, and every
# gate that an SRAM output drives gets one beside it, ahead of global routing; the last round
# (flow/eco_diodes.tcl) gives one to each such pin that an ECO round left without.
#
# An SRAM pin's diode stands just beyond the halo on the pin's side, under the pin, since rows
# are cut under the halos; a load's diode stands in the load's row, next to it. Legalization
# then settles the diodes with every other cell held in place.

set MACRO_DIODE_MASTER sg13g2_antennanp
# A pin counts as protected by a diode on its net whose cell lies within these distances of it
# (um, Manhattan, from the pin to the diode's centre): for an SRAM input the halo and ten rows,
# where the egress SRAM's inputs stand 1.3 um apart; for a load, a scan flop's width and more.
set MACRO_DIODE_REACH_SRAM [expr {$MACRO_HALO + 40.0}]
set MACRO_DIODE_REACH_LOAD 30.0

# The pins that need a diode, as a list of {iterm kind}: kind is "sram" for an SRAM input and
# "load" for a gate that an SRAM output drives. Diodes, special nets and unconnected pins are
# left aside.
proc macro_diode_pins {block} {
  global MACRO_DIODE_MASTER
  set pins {}
  set seen {}
  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set type [$net getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} continue
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm sram]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $MACRO_DIODE_MASTER} continue
          set key "[$inst getName]/[[$load getMTerm] getName]"
          if {[dict exists $seen $key]} continue
          dict set seen $key 1
          lappend pins [list $load load]
        }
      }
    }
  }
  return $pins
}

# Centre of a pin's shapes, in database units.
proc macro_diode_pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Distance in um from a pin to the nearest diode on its net, or "" if the net has none.
proc macro_diode_distance {block iterm} {
  global MACRO_DIODE_MASTER
  set dbu [$block getDbUnitsPerMicron]
  lassign [macro_diode_pin_centre $iterm] px py
  set best ""
  foreach pin [[$iterm getNet] getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] ne $MACRO_DIODE_MASTER} continue
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $px}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $py}]
    set distance [expr {(abs($dx) + abs($dy)) / double($dbu)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

proc macro_diode_reach {kind} {
  global MACRO_DIODE_REACH_SRAM MACRO_DIODE_REACH_LOAD
  return [expr {$kind eq "sram" ? $MACRO_DIODE_REACH_SRAM : $MACRO_DIODE_REACH_LOAD}]
}

# Creates a diode for each pin of macro_diode_pins that has none within reach (all of them with
# missing_only 0), placed roughly; returns a dict of the new diodes' names to their nets' names.
# Legalize with macro_diode_legalize afterwards.
proc macro_diode_insert {block missing_only {prefix macro_diode}} {
  global MACRO_DIODE_MASTER MACRO_HALO
  set master [[ord::get_db] findMaster $MACRO_DIODE_MASTER]
  if {$master eq "NULL"} { error "no $MACRO_DIODE_MASTER in the libraries" }
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($MACRO_HALO * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set added {}
  set counts {sram 0 load 0}
  foreach entry [macro_diode_pins $block] {
    lassign $entry iterm kind
    if {$missing_only} {
      set distance [macro_diode_distance $block $iterm]
      if {$distance ne "" && $distance <= [macro_diode_reach $kind]} continue
    }
    set inst [$iterm getInst]
    lassign [macro_diode_pin_centre $iterm] px py
    if {$kind eq "sram"} {
      set box [$inst getBBox]
      set x [expr {$px - $width / 2}]
      if {$py > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $halo}]
      } else {
        set y [expr {[$box yMin] - $halo - $height}]
      }
    } else {
      set box [$inst getBBox]
      set x [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $width : [$box xMax]}]
      set y [$box yMin]
    }
    set name ${prefix}_$index
    incr index
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set added $name [[$iterm getNet] getName]
    dict incr counts $kind
  }
  puts "Diodes added: [dict get $counts sram] at SRAM inputs, [dict get $counts load] at loads of SRAM outputs"
  return $added
}

# Legalizes the new diodes with every other placed cell held where it is. Where a crowded spot
# leaves no room (DPL-0036), the legalizer runs again with every cell free, as the ECO rounds
# do (flow/eco.tcl); returns the names of the other cells that it moved.
proc macro_diode_legalize {block added} {
  set locked {}
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  set legal [expr {![catch {detailed_placement} message]}]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set moved {}
  if {!$legal} {
    puts "Diode legalization with other cells locked failed ($message); legalizing with every cell free"
    detailed_placement
    foreach inst $locked {
      if {[$inst getLocation] ne [dict get $places [$inst getName]]} { lappend moved [$inst getName] }
    }
    puts "Other cells moved: [llength $moved]"
  }
  global_connect
  return $moved
}

# Writes each pin's distance to its nearest diode to a report, and prints how many have none
# within reach.
proc macro_diode_report {block file} {
  set out [open $file w]
  set counts {sram 0 load 0}
  set far {}
  foreach entry [macro_diode_pins $block] {
    lassign $entry iterm kind
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set distance [macro_diode_distance $block $iterm]
    if {$distance eq ""} {
      puts $out "$kind $pin none"
      lappend far "$pin (none)"
    } else {
      puts $out [format "%s %s %.2f" $kind $pin $distance]
      if {$distance > [macro_diode_reach $kind]} { lappend far [format "%s (%.2f um)" $pin $distance] }
    }
    dict incr counts $kind
  }
  close $out
  puts "Pins with a diode checked: [dict get $counts sram] SRAM inputs, [dict get $counts load] loads of SRAM outputs; beyond reach: [llength $far]"
  if {[llength $far]} {
    puts "Pins without a diode within reach: [lrange $far 0 9]; see $file"
  }
}
