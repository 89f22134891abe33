# LIBRARIES AND DESIGN
source $::env(VIEW_ARCS_PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEW_ARCS_LIBS) {
  read_liberty $library
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "The session's time unit is not 1 ps."
}
read_db $::env(VIEW_ARCS_ODB)

# CONSTRAINTS
# Functional mode, with the SDC's driving cell on the clock port.
set ::clock_tree_built 1
unset -nocomplain ::env(ABSTRACT_VIEW)
set ::env(SIGNOFF_MODE) func
source $::env(VIEW_ARCS_SDC)
read_spef $::env(VIEW_ARCS_SPEF)
set_propagated_clock [all_clocks]

# TILE CLOCK PINS
set corner $::env(VIEW_ARCS_CORNER)
lassign $::env(VIEW_ARCS_CLOCK) fastest_rise fastest_fall slowest_rise slowest_fall
set tiles [get_cells -hierarchical -filter "ref_name == $::env(VIEW_ARCS_CELL)"]
if {![llength $tiles]} {
  error "No instance of $::env(VIEW_ARCS_CELL)."
}
set out [open $::env(VIEW_ARCS_OUT) w]
set outside {}
foreach tile $tiles {
  set pins {}
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin lib_pin_name] eq $::env(VIEW_ARCS_CLOCK_PIN)} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    error "[get_full_name $tile] has [llength $pins] pins $::env(VIEW_ARCS_CLOCK_PIN)."
  }
  set pin [lindex $pins 0]
  set name [get_full_name $pin]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  puts $out [format "%s\t%s\t%.3f\t%.3f" $corner $name $rise $fall]
  if {$rise < $fastest_rise || $rise > $slowest_rise} {
    lappend outside [format "%s rise %.3f ps outside %s..%s" $name $rise $fastest_rise $slowest_rise]
  }
  if {$fall < $fastest_fall || $fall > $slowest_fall} {
    lappend outside [format "%s fall %.3f ps outside %s..%s" $name $fall $fastest_fall $slowest_fall]
  }
}
close $out

foreach line $outside {
  puts "  $line"
}
if {[llength $outside]} {
  puts "TILE CLOCK BAND FAIL $corner: [llength $outside] of [expr {2 * [llength $tiles]}] transitions outside the band"
} else {
  puts "TILE CLOCK BAND PASS $corner: [llength $tiles] tiles"
}
