source $::env(PROJECT_ROOT)/flow/settings.tcl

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
  source $platform_dir/setRC.tcl
  # The platform estimates a cut at 2 ohms; the kit's extraction, as read at sign-off, takes
  # 20 on Via1 to Via4, so repair works with the kit's figures.
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set_dont_use $DONT_USE_CELLS
}

proc save_stage {name} {
  file mkdir $::env(BUILD_DIR)
  write_db $::env(BUILD_DIR)/$name.odb
}
