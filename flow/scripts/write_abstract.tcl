# One corner a session, so that each view keeps its own clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set library_files [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($library_files) {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set stage [string index $::env(ABSTRACT_SOURCE) 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
source $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed view takes the extracted parasitics. One from a stage before the
# tree has ideal clocks, so its arcs leave out the insertion delay.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# CLOCK TRANSITION
# write_timing_model starts every arc and clock tree path from a clock port's
# transition, and would add a driving cell's own delay to them as well. The
# ports therefore get the transition that the parent delivers, either from
# ABSTRACT_CLOCK_TRANSITION (corner, then rise and fall in ps for every
# clock port, as in "slow {38.7 34.0} fast {20.4 19.4}") or from
# CLOCK_TRANSITION_FILE (port, rise and fall a line, measured at this corner
# by clock_port_transition.tcl). Without either they are ideal.
set transitions {}
if {[info exists ::env(ABSTRACT_CLOCK_TRANSITION)] && $::env(ABSTRACT_CLOCK_TRANSITION) ne ""} {
  set given $::env(ABSTRACT_CLOCK_TRANSITION)
  if {![dict exists $given $corner] || [llength [dict get $given $corner]] != 2} {
    error "ABSTRACT_CLOCK_TRANSITION has no rise and fall for the $corner corner: $given"
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set transitions [get_full_name $source] [dict get $given $corner]
    }
  }
}
if {[info exists ::env(CLOCK_TRANSITION_FILE)] && $::env(CLOCK_TRANSITION_FILE) ne ""} {
  set file [open $::env(CLOCK_TRANSITION_FILE)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "Unreadable line in $::env(CLOCK_TRANSITION_FILE): $line"
    }
    dict set transitions [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {![dict exists $transitions [get_full_name $source]]} {
        error "$::env(CLOCK_TRANSITION_FILE) gives no transition for clock port [get_full_name $source]."
      }
    }
  }
}
dict for {name pair} $transitions {
  lassign $pair rise fall
  set port [get_ports $name]
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
  puts "Clock port $name: $rise ps rise, $fall ps fall at the $corner corner."
}

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
