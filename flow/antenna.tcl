# ANTENNA REPAIR
# Diodes on the routed database, each round followed by detailed routing, for the ECO rounds
# (flow/eco.tcl, flow/eco_late.tcl).
#
# A diode that the repair cannot place beside its pin stops the repair (second ECO round of the
# narrow outline in run clean-narrow: ANTENNA_405, ANTENNA_512 and ANTENNA_513, DPL-0036 in a
# crowded channel). The legalizer then runs again with every cell free, and the nets of each
# cell that it moved, diodes included, are routed again.
proc repair_routed_antennas {route_arguments} {
  set block [ord::get_db_block]
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    set places {}
    foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
    if {[catch {repair_antennas sg13g2_antennanp -iterations 1} message]} {
      puts "Antenna repair stopped ($message); legalizing with every cell free"
      global_route -start_incremental
      detailed_placement
      set rerouted {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [$inst getLocation] eq [dict get $places $name]} continue
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
          dict set rerouted [$net getName] 1
          if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
      }
      puts "Nets routed again after the legalization: [dict size $rerouted]"
      global_route -end_incremental
    }
    global_connect
    detailed_route {*}$route_arguments
    incr rounds
  }
}
