source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty of each corner: the standard cells' file and the SRAMs' suffix.
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

# Reads the stage's input database with its corners (slow and fast unless named) and the
# functional constraints.
proc load_stage {database {corners {slow fast}}} {
  global platform_dir sram_dir corner_libraries JITTER_MASTER EGRESS_MASTER DONT_USE_CELLS
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cells suffix
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    foreach macro [list $JITTER_MASTER $EGRESS_MASTER] {
      read_liberty -corner $corner $sram_dir/lib/${macro}_$suffix.lib
    }
  }
  read_db $database
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  set_wire_estimates $corners
  set_dont_use $DONT_USE_CELLS
}

# WIRE ESTIMATES
# Layer and wire figures fitted to this block's routed layout and extraction, in place of the
# platform's, which were fitted on small designs (Metal5 at 0.086 fF/um, about half of what the
# extraction gives here). Capacitance is scaled by corner as sign-off scales its extraction, so
# that estimates written to SPEF already carry the corner. The typical corner is nominal.
proc set_wire_estimates {corners} {
  global LAYER_RC WIRE_RC_SIGNAL WIRE_RC_CLOCK CORNER_CAPACITANCE_SCALES
  source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
  foreach corner $corners {
    set scale [expr {[dict exists $CORNER_CAPACITANCE_SCALES $corner] ? [dict get $CORNER_CAPACITANCE_SCALES $corner] : 1.0}]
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
