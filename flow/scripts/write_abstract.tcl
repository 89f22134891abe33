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

# DATA INPUT TRANSITION
# ABSTRACT_INPUT_TRANSITION gives, for each corner in ps, the transition up
# to which the parent may drive each data input, as in "slow 40 fast 25".
# The view's arcs are written at that transition, and each data input pin
# gets it as its max_transition, so that the parent's repair buffers every
# net whose slew at the pin would exceed it. Without it the arcs assume an
# ideal transition that no parent net delivers: in make signoff at 5166ca0
# the scan inputs reached the tiles with 97 ps at SS, 300 to 400 um from
# their ports, and flat timing missed by 44.0 ps where the views passed.
set bounded_inputs {}
if {[info exists ::env(ABSTRACT_INPUT_TRANSITION)] && $::env(ABSTRACT_INPUT_TRANSITION) ne ""} {
  set given $::env(ABSTRACT_INPUT_TRANSITION)
  if {![dict exists $given $corner] || ![string is double -strict [dict get $given $corner]]} {
    error "ABSTRACT_INPUT_TRANSITION has no transition for the $corner corner: $given"
  }
  set input_transition [dict get $given $corner]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set_input_transition $input_transition $port
    lappend bounded_inputs $name
  }
  puts "Data inputs: [llength $bounded_inputs] at $input_transition ps at the $corner corner."
}

# Timing groups of a written view by pin, related pin and type, each as its
# lines, in the layout that write_timing_model gives them.
proc view_timing_groups {lines} {
  set groups {}
  set pin ""
  set group {}
  foreach line $lines {
    if {[regexp {^    pin\("?([^"]+)"?\) \{$} $line -> name]} {
      set pin $name
    } elseif {[regexp {^      timing\(\) \{$} $line]} {
      set group [list $line]
      continue
    }
    if {[llength $group]} {
      lappend group $line
      if {$line eq "      \}"} {
        regexp {related_pin : "([^"]+)";} [join $group \n] -> related
        regexp {timing_type : (\w+);} [join $group \n] -> type
        if {[dict exists $groups "$pin $related $type"]} {
          error "Two timing groups $type of $pin to $related."
        }
        dict set groups "$pin $related $type" $group
        set group {}
      }
    }
  }
  return $groups
}

# VIEWS
# With bounded data inputs, setup and recovery arcs come from the view at
# the bound, hold and removal arcs from one at an ideal transition, so that
# each holds for any transition up to the bound (a slower transition delays
# the path inside the tile: the bound's hold arcs were 10 to 15 ps below
# the ideal ones at SS).
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[llength $bounded_inputs]} {
  foreach name $bounded_inputs { set_input_transition 0 [get_ports $name] }
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.ideal
  foreach name $bounded_inputs { set_input_transition $input_transition [get_ports $name] }
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
if {[llength $bounded_inputs]} {
  set channel [open $view.ideal]
  set ideal [view_timing_groups [split [read $channel] \n]]
  close $channel
  set channel [open $view]
  set lines [split [read $channel] \n]
  close $channel
  set merged {}
  set pin ""
  set group {}
  set taken 0
  foreach line $lines {
    if {[regexp {^    pin\("?([^"]+)"?\) \{$} $line -> name]} {
      set pin $name
    } elseif {[regexp {^      timing\(\) \{$} $line]} {
      set group [list $line]
      continue
    }
    if {![llength $group]} {
      lappend merged $line
      continue
    }
    lappend group $line
    if {$line ne "      \}"} continue
    regexp {related_pin : "([^"]+)";} [join $group \n] -> related
    regexp {timing_type : (\w+);} [join $group \n] -> type
    if {[regexp {^(hold|removal)_} $type] && $pin in $bounded_inputs} {
      if {![dict exists $ideal "$pin $related $type"]} {
        error "The ideal $corner view has no $type arc of $pin to $related."
      }
      set group [dict get $ideal "$pin $related $type"]
      incr taken
    }
    lappend merged {*}$group
    set group {}
  }
  puts "Data inputs: $taken hold and removal arcs taken from the ideal $corner view."
  if {!$taken} {
    error "No hold arc of a data input found in the $corner view."
  }
  file delete $view.ideal
  set text [join $merged \n]
  set bounded 0
  foreach name $bounded_inputs {
    set pattern [format {(\n *pin\("?%s"?\) *\{\n( *)direction *: *input;\n)} [string map {[ {\[} ] {\]}} $name]]
    set count [regsub $pattern $text "\\1\\2max_transition : $input_transition;\n" text]
    if {$count != 1} {
      error "The $corner view holds [expr {$count ? {several} : {no}}] input pin $name."
    }
    incr bounded
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "Data inputs: max_transition $input_transition ps on $bounded pins of the $corner view."
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
