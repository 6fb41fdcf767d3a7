# BAD CASE
# Writes a copy of a final database in which one leaf clock net takes four more registers from
# another, ten loads in all. The clock report must fail on the copy for its fanout.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_DB)
set block [[$db getChip] getBlock]

set target ""
set donors {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set registers {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK"} { lappend registers $pin }
  }
  if {$target eq "" && [llength $registers] >= 6} {
    set target $net
  } elseif {$target ne "" && [llength $registers] >= 4} {
    set donors [lrange $registers 0 3]
    break
  }
}
if {$target eq "" || ![llength $donors]} { error "no clock net to crowd" }
foreach pin $donors {
  $pin disconnect
  $pin connect $target
}
puts "[$target getName]: [expr {[llength [$target getITerms]] - 1}] loads"
odb::write_db $db $::env(BAD_DB)
