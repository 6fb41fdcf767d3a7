source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Reads the stage's input database with both corners and the functional constraints.
proc load_stage {database} {
  global platform_dir sram_dir JITTER_MASTER EGRESS_MASTER DONT_USE_CELLS
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro [list $JITTER_MASTER $EGRESS_MASTER] {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
  }
  read_db $database
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  set_wire_estimates
  set_dont_use $DONT_USE_CELLS
}

# WIRE ESTIMATES
# Layer and wire figures fitted to this block's routed layout and extraction, in place of the
# platform's, which were fitted on small designs (Metal5 at 0.086 fF/um, about half of what the
# extraction gives here). Capacitance is scaled by corner as sign-off scales its extraction, so
# that estimates written to SPEF already carry the corner.
proc set_wire_estimates {} {
  global LAYER_RC WIRE_RC_SIGNAL WIRE_RC_CLOCK CORNER_CAPACITANCE_SCALES
  source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  foreach {corner scale} $CORNER_CAPACITANCE_SCALES {
    foreach {layer resistance capacitance} $LAYER_RC {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {kind figures} [list signal $WIRE_RC_SIGNAL clock $WIRE_RC_CLOCK] {
      lassign $figures resistance capacitance
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }

  # The kit's extraction, as read at sign-off, takes 20 ohms on Via1 to Via4.
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
}

proc save_stage {name} {
  file mkdir $::env(BUILD_DIR)
  write_db $::env(BUILD_DIR)/$name.odb
}
