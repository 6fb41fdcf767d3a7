# BAD CASE
# Writes a copy of a placed database with one macro moved onto its neighbour and one cell's
# supply pin taken off its net. The database check must fail on the copy.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 0]
set second [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 1]
set box [$second getBBox]
$first setPlacementStatus PLACED
$first setLocation [$box xMin] [$box yMin]
$first setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm VDD]
  if {$pin eq "NULL"} continue
  $pin disconnect
  break
}

write_db $::env(BROKEN_DB)
