# Parasitics as sign-off extracts them, for the stages that read a routed database's
# extraction (flow/extract.tcl, flow/eco.tcl, flow/finish.tcl).

# Cut resistances in ohms, as sign-off's extraction takes them from the kit.
set CUT_RESISTANCES {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# The kit's extraction rules are nominal; sign-off's max and min RC scale every capacitance.
set CORNER_CAPACITANCE_SCALES {slow 1.12 fast 0.88}

proc corner_spef {spef corner} {
  return "[file rootname $spef]_$corner.spef"
}

# Writes a copy of a SPEF whose capacitance unit is scaled: only the *C_UNIT line changes.
proc scale_spef_capacitance {input output scale} {
  set in [open $input r]
  set out [open $output w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
    }
    puts $out $line
    if {$scaled} break
  }
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  fcopy $in $out
  close $in
  close $out
  if {!$scaled} { error "$input has no *C_UNIT line" }
}

# Reads each corner's copy of an extraction.
proc read_corner_spefs {spef} {
  global CORNER_CAPACITANCE_SCALES
  foreach {corner scale} $CORNER_CAPACITANCE_SCALES {
    set file [corner_spef $spef $corner]
    if {![file exists $file]} { error "no $corner copy of $spef" }
    read_spef -corner $corner $file
  }
}
