source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name, with its scan enable on the port. The scan inputs
# stay open until the chains are stitched after global placement. This is done before the
# power grid exists, because scan_replace crashes on a database that has one.
set scan_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_map $name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && $name ne $CLOCK_GATE_MASTER} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set inst_name [$inst getName]
  $inst rename "${inst_name}_plain"
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_map $name]] $inst_name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Flops swapped to scan flops: $swapped"
if {[llength $left]} {
  error "sequential cells without a scan twin: [lrange $left 0 20]"
}

save_stage 3_scan_swap
