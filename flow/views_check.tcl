# Read-back of the hand-off views, one session for each run of flow/views_check.py, named by
# VIEWS_CHECK: layout (OpenROAD: the abstract LEF and the netlist) or timing (OpenSTA: the
# netlist or the Liberty model at one corner under a set of constraints). Each finding is a
# line "ok   ..." or "MISS ...", each measured port a line "PROBE derated|nominal port max|min slack".
source $::env(PROJECT_ROOT)/flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set misses 0

proc good {text} { puts "ok   $text" }
proc miss {text} { puts "MISS $text"; incr ::misses }
proc judge {passed text} { if {$passed} { good $text } else { miss $text } }

switch $::env(VIEWS_CHECK) {
  layout {
    # NETLIST
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro [list $JITTER_MASTER $EGRESS_MASTER] {
      read_lef $sram_dir/lef/$macro.lef
    }
    # Cells without Liberty are expected here: this session reads no timing.
    suppress_message ORD 2011
    read_verilog $::env(VIEWS_NETLIST)
    if {[catch {link_design cirque_cep} error]} {
      miss "netlist does not link: $error"
      exit 1
    }
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set macros [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
    }] {}]]
    judge [expr {$instances > 0 && $macros == 9}] "netlist links: $instances instances, $macros of 9 macros"

    # ABSTRACT
    if {[catch {read_lef $::env(VIEWS_LEF)} error]} {
      miss "abstract LEF not read: $error"
      exit 1
    }
    set master [[ord::get_db] findMaster cirque_cep]
    if {$master eq "NULL"} {
      miss "abstract LEF has no macro cirque_cep"
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    judge [expr {[$master getType] eq "BLOCK"}] "macro class [$master getType]"
    puts [format "SIZE %.3f %.3f" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

    # SIGNAL PINS
    # Each port of the netlist is a pin of the same direction on the die edge, on the layer that
    # the floorplan gives its side.
    set edge_layers [dict create west $WEST_LAYER east $EAST_LAYER north $NORTH_LAYER south $SOUTH_LAYER]
    set ports {}
    set wrong {}
    set layers {}
    foreach port [$block getBTerms] {
      if {[$port getSigType] in {POWER GROUND}} continue
      set name [$port getName]
      lappend ports $name
      set pin [$master findMTerm $name]
      if {$pin eq "NULL"} {
        lappend wrong "$name (no pin)"
        continue
      }
      if {[$pin getIoType] ne [$port getIoType]} {
        lappend wrong "$name ([$pin getIoType], netlist [$port getIoType])"
      }
      set boxes [concat {*}[lmap shape [$pin getMPins] { $shape getGeometry }]]
      if {![llength $boxes]} {
        lappend wrong "$name (no shape)"
        continue
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set sides {}
        if {[$box xMin] == 0} { lappend sides west }
        if {[$box xMax] == $width} { lappend sides east }
        if {[$box yMax] == $height} { lappend sides north }
        if {[$box yMin] == 0} { lappend sides south }
        if {[llength $sides] != 1 || [dict get $edge_layers [lindex $sides 0]] ne $layer} {
          lappend wrong "$name ($layer on [expr {[llength $sides] ? [join $sides /] : {no edge}}])"
        }
        dict incr layers $layer
      }
    }
    set extra {}
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      if {[$pin getName] ni $ports} { lappend extra [$pin getName] }
    }
    judge [expr {![llength $wrong]}] "pins of the [llength $ports] netlist ports, on their edge and layer ([join [dict keys $layers] {, }]): [llength $wrong] wrong [lrange $wrong 0 5]"
    judge [expr {![llength $extra]}] "LEF pins that are no netlist port: [llength $extra] [lrange $extra 0 5]"

    # SUPPLY PINS
    foreach {name type} {VDD POWER VSS GROUND} {
      set pin [$master findMTerm $name]
      if {$pin eq "NULL"} {
        miss "no supply pin $name"
        continue
      }
      set boxes [concat {*}[lmap shape [$pin getMPins] { $shape getGeometry }]]
      set off [lsearch -all -inline -not [lmap box $boxes { [$box getTechLayer] getName }] TopMetal1]
      judge [expr {[$pin getSigType] eq $type && [llength $boxes] && ![llength $off]}] \
        "supply pin $name: [$pin getSigType], [llength $boxes] shapes, [llength $off] off TopMetal1"
    }

    # OBSTRUCTIONS
    # The block keeps Metal1 to TopMetal1 and leaves TopMetal2 to the chip's grid.
    set obstructed {}
    foreach box [$master getObstructions] {
      dict incr obstructed [[$box getTechLayer] getName]
    }
    set missing {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {![dict exists $obstructed $layer]} { lappend missing $layer }
    }
    judge [expr {![llength $missing] && ![dict exists $obstructed TopMetal2]}] \
      "obstructions by layer: $obstructed; missing on: $missing"
  }

  timing {
    # LIBRARIES
    # The corners of flow/views.tcl. A model session reads the standard cells too, for the
    # drivers that the constraints name.
    set liberty_corners {
      slow {slow_1p08V_125C slow_1p08V_125C}
      typ {typ_1p20V_25C typ_1p20V_25C}
      fast {fast_1p32V_m40C fast_1p32V_m55C}
    }
    set corner $::env(VIEWS_CORNER)
    lassign [dict get $liberty_corners $corner] cells macros
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
    if {[info exists ::env(VIEWS_MODEL)]} {
      sta::redirect_string_begin
      set failed [catch {read_liberty $::env(VIEWS_MODEL)} error]
      set said [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {Warning|Error}]
      if {$failed} { lappend said $error }
      judge [expr {![llength $said]}] "model read without a warning: [llength $said] [lrange $said 0 2]"
    } else {
      foreach macro [list $JITTER_MASTER $EGRESS_MASTER] {
        read_liberty $sram_dir/lib/${macro}_$macros.lib
      }
    }

    # DESIGN
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(VIEWS_TOP)
    if {[info exists ::env(VIEWS_SPEF)]} {
      sta::redirect_string_begin
      read_spef $::env(VIEWS_SPEF)
      set said [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {Warning|Error}]
      judge [expr {![llength $said]}] "parasitics read without a warning: [llength $said] [lrange $said 0 2]"
    }

    # CONSTRAINTS
    # A hand-off SDC must read alone: no warning or error, nothing sourced, no variable.
    set sdc $::env(VIEWS_SDC)
    if {$::env(VIEWS_ALONE)} {
      set in [open $sdc]
      set calls {}
      set number 0
      while {[gets $in line] >= 0} {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {(^|[\s\[;])(source|include|at_mean_arrival|mean_clock_arrival)\s|\$|::env} $line]} {
          lappend calls "line $number: [string range $line 0 80]"
        }
      }
      close $in
      judge [expr {![llength $calls]}] "constraints call nothing and use no variable: [llength $calls] [lrange $calls 0 2]"
      sta::redirect_string_begin
      set failed [catch {read_sdc $sdc} error]
      set said [sta::redirect_string_end]
      set warnings [lsearch -all -inline -regexp [split $said \n] {Warning|Error}]
      if {$failed} { lappend warnings $error }
      judge [expr {![llength $warnings]}] "constraints read alone: [llength $warnings] warnings or errors [lrange $warnings 0 2]"
      judge [expr {[info procs ::at_mean_arrival] eq "" && ![namespace exists ::clock_arrival]}] "no sign-off helper loaded"
    } else {
      set ::clock_tree_built 1
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # A model has no arc to an output that is constant in this mode, which check_setup takes for
    # an unconstrained end; the block's own sessions judge the constraints.
    if {![info exists ::env(VIEWS_MODEL)]} {
      sta::redirect_string_begin
      check_setup -verbose
      set said [string trim [sta::redirect_string_end]]
      judge [expr {$said eq ""}] "check_setup clean: [lrange [split $said \n] 0 3]"
    }

    # PORTS
    # Each port's worst slack under the constraints as read, then, where asked, with the
    # derates unset: OpenSTA's write_timing_model leaves them out of the model.
    if {![info exists ::env(VIEWS_PROBES)]} { exit [expr {$misses > 0}] }
    proc probe {label} {
      foreach name $::env(VIEWS_PROBES) {
        set port [get_ports $name]
        set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
          set slacks [lmap path [find_timing_paths $ends $port -path_delay $side -group_path_count 1] {
            get_property $path slack
          }]
          set slack [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
          puts "PROBE $label $name $side $slack"
        }
      }
    }
    probe derated
    if {[info exists ::env(VIEWS_NOMINAL)]} {
      unset_timing_derate
      probe nominal
    }
  }
}
exit [expr {$misses > 0}]
