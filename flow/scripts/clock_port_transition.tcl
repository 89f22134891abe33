# Measures, at one corner, the transition that the specification's input
# driver gives each clock port of a routed level, for the level's views.
set corner $::env(ABSTRACT_CORNER)
set library_files [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($library_files) {
  read_liberty $library
}

# CONSTRAINTS
# ABSTRACT_VIEW is left unset, so the SDC drives every input from its
# driving cell.
if {[info exists ::env(ABSTRACT_VIEW)]} {
  error "clock_port_transition.tcl needs the driving cell of the SDC; run it without ABSTRACT_VIEW."
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
set_propagated_clock [all_clocks]

# TRANSITIONS
set out [open $::env(CLOCK_TRANSITION_FILE) w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set rise [get_property [get_ports $port] slew_max_rise]
    set fall [get_property [get_ports $port] slew_max_fall]
    if {$rise eq "" || $fall eq "" || $rise <= 0 || $fall <= 0} {
      error "No driven transition at clock port $port ($rise, $fall)."
    }
    puts $out [format "%s %.1f %.1f" $port $rise $fall]
    puts [format "Clock port %s driven at the %s corner: %.1f ps rise, %.1f ps fall." $port $corner $rise $fall]
  }
}
close $out
