# BAD CASE
# Writes a copy of a stage database with one placed cell mirrored about its vertical axis, as a
# detailed placement that did not repeat would leave it. The build comparison must fail on it.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_DB)
set block [[$db getChip] getBlock]

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" && [$master getSymmetryY]} {
    lappend cells [list [$inst getName] $inst]
  }
}
if {![llength $cells]} { error "no placed cell to mirror" }
lassign [lindex [lsort -index 0 $cells] 0] name inst
lassign [$inst getLocation] left bottom
$inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
$inst setLocation $left $bottom
puts "$name: [$inst getOrient]"
odb::write_db $db $::env(MIRRORED_DB)
