# Hand-off views of an outline from its final database, one view for each run, named by
# VIEWS_STEP: the abstract LEF, the constraints of a mode (VIEWS_MODE), the driver slews of a
# corner (VIEWS_CORNER) or the Liberty model of a corner, written to VIEWS_OUTPUT.
source $::env(PROJECT_ROOT)/flow/load.tcl
set database $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)
set output $::env(VIEWS_OUTPUT)
set step $::env(VIEWS_STEP)

# LIBERTY CORNERS
# Standard cells, then the SRAM macros, whose fast corner is at -55 C. Sign-off's typical corner
# reads the nominal extraction. The check of the views reads the same files (flow/views_check.tcl).
set LIBERTY_CORNERS {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_libraries {corner args} {
  global platform_dir sram_dir JITTER_MASTER EGRESS_MASTER LIBERTY_CORNERS
  lassign [dict get $LIBERTY_CORNERS $corner] cells macros
  read_liberty {*}$args $platform_dir/lib/sg13g2_stdcell_$cells.lib
  foreach macro [list $JITTER_MASTER $EGRESS_MASTER] {
    read_liberty {*}$args $sram_dir/lib/${macro}_$macros.lib
  }
}

# Sign-off reads the constraints without FLOW_SCAN_FREE, which only the flow's stages set.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1

switch $step {
  lef {
    # ABSTRACT
    read_db $database
    write_abstract_lef $output
  }

  slews {
    # DRIVER SLEWS
    # The slew that each input's driver in the hand-off constraints gives at the pin, for the
    # model to be measured at without the driver's own delay.
    set corner $::env(VIEWS_CORNER)
    read_libraries $corner
    read_db $database
    read_spef $views/cirque_cep_$corner.spef
    read_sdc $views/cirque_cep_func.sdc
    set out [open $output w]
    foreach port [get_ports * -filter "direction == input"] {
      foreach edge {rise fall} {
        puts $out [format "set_input_transition -$edge %.4f \[get_ports {%s}\]" [get_property $port slew_max_$edge] [get_full_name $port]]
      }
    }
    close $out
  }

  liberty {
    # TIMING MODEL
    # Made from the hand-off constraints, with each driver replaced by the slew it gives: a
    # driver's delay in the model would be counted again by the chip's own driver. OpenSTA
    # leaves the derates out of the model. A model written after the design has been timed in
    # the same session comes out 0.08 ns late on every output, so nothing is timed before it.
    set corner $::env(VIEWS_CORNER)
    read_libraries $corner
    read_db $database
    read_spef $views/cirque_cep_$corner.spef
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    read_sdc $views/cirque_cep_func.sdc
    source $::env(VIEWS_SLEWS)
    write_timing_model -library_name cirque_cep_$corner -cell_name cirque_cep $output.raw

    # SUPPLY PINS
    # The model gives VDD and VSS as signal inputs, which a chip netlist without supplies
    # would leave open, so they become the supply pins of the abstract LEF.
    set in [open $output.raw]
    set text [read $in]
    close $in
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "no nom_voltage in the model" }
    regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
    foreach {pin type} {VDD primary_power VSS primary_ground} {
      set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      if {![regsub $pattern $text "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]} {
        error "no supply pin $pin in the model"
      }
    }
    set out [open $output w]
    puts -nonewline $out $text
    close $out
    file delete $output.raw
  }

  sdc {
    # EVALUATED CONSTRAINTS
    # Both corners, so that the budgets count from the register that the project's constraints
    # pick for the two of them.
    set mode $::env(VIEWS_MODE)
    define_corners slow fast
    read_libraries slow -corner slow
    read_libraries fast -corner fast
    read_db $database
    read_spef -corner slow $views/cirque_cep_slow.spef
    read_spef -corner fast $views/cirque_cep_fast.spef
    read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_sdc -no_timestamp -digits 4 $output.raw

    # PORT DELAYS AS NUMBERS
    # A budget that counts from a register's clock pin becomes one that counts from the clock
    # port: the latest arrival at that pin over both corners (the slow corner's late one) is
    # added to -max input delays and taken off -max output delays, the earliest (the fast
    # corner's early one) likewise for -min. This is how sign-off times them at those corners.
    set in [open $output.raw]
    set out [open $output w]
    puts $out "# cirque_cep, $mode mode, outline $::env(OUTLINE): constraints for chip integration, evaluated from"
    puts $out "# the project's constraints on the final layout. Port delays count from the edge at the clock"
    puts $out "# port: each is the project's budget plus the clock arrival at the register that the budget"
    puts $out "# counts from, late at the slow corner for -max and early at the fast corner for -min."
    set rewritten 0
    while {[gets $in line] >= 0} {
      # The block's name would not be the top of a chip, nor of a check on the Liberty model.
      if {[regexp {^current_design } $line]} continue
      if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> kind value before pin after]} {
        if {[regexp -- {-clock_fall|-fall|-rise} $before]} { error "unexpected edge in: $line" }
        set sides [regexp -all -inline -- {-min|-max} $before]
        if {![llength $sides]} { set sides {-min -max} }
        foreach side $sides {
          set arrival [get_property [get_pins $pin] [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]]
          set delay [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
          regsub -- {-min |-max } $before "" others
          puts $out [format "set_%s_delay %.4f %s %s %s" $kind $delay $others $side $after]
          incr rewritten
        }
        continue
      }
      if {[string match *-reference_pin* $line]} { error "reference pin left in: $line" }
      puts $out $line
    }
    close $in
    close $out
    file delete $output.raw
    puts "Port delays written as numbers: $rewritten"
  }

  default { error "unknown views step $step" }
}
