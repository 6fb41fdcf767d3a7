source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

set top $::env(DESIGN_NAME)
hierarchy -check -top $top

# UNIT HIERARCHY
# The units below the top keep their own module, so that cells can be counted per unit
# and the placer sees their names. Everything inside a unit is flattened.
synth -run :fine
set units [tee -q -s result.string select -list-mod $top/c:* %M =A:blackbox %d =A:liberty_cell %d]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
synth -flatten -run coarse:fine
synth -top $top -run fine:

chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Enabled register banks get a leaf gate. The test enable is tied low here and joined to
# scan_en by the floorplan stage, since the units have no scan_en port.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# REGISTER NAMES
# Tcl has its own rename, so the Yosys command is called by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# LATCHES AND FLOPS
techmap -map $::env(LATCH_MAP_FILE)
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# LOGIC
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $top {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
