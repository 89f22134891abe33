# The tree is routed on M5 and above, whose resistance is well under the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# DETACHED MACRO CLOCKS
# The tree builder would put SRAM clock pins on one macro tree with the
# hardened blocks and clock them well ahead of the registers. Their clock
# pins are taken off the clock nets here and put back after the tree.
set ::detached_clock_pins {}
if {[info exists ::env(CTS_DETACHED_MACROS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(CTS_DETACHED_MACROS)} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set port [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0]
      if {![get_property $port is_clock]} continue
      lappend ::detached_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
  utl::info FLW 940 "Detached [llength $::detached_clock_pins] macro clock pins for the tree."
}

# DETACHED GATES
# A clock gate left with no sink once its SRAM is detached would sit on the
# tree at any latency. Its clock pin is taken off too and tapped after the
# tree, with its SRAM's pin as the point that is timed.
set ::detached_gate_pins {}
if {[info exists ::env(CTS_TAPPED_GATES)] && $::env(CTS_TAPPED_GATES)} {
  foreach detached $::detached_clock_pins {
    lassign $detached macro_pin net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} continue
    set gate_pin [[$driver getInst] findITerm CLK]
    set measured "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    lappend ::detached_gate_pins [list $gate_pin [$gate_pin getNet] $measured]
    $gate_pin disconnect
  }
  utl::info FLW 939 "Detached [llength $::detached_gate_pins] clock gates that drive only detached pins."
}

# CLOCK TRUNK
if {[info exists ::env(CTS_TRUNK)] && $::env(CTS_TRUNK)} {
  source [file join [file dirname $::env(PRE_CTS_TCL)] clock_trunk.tcl]
}
