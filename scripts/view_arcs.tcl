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
# The views are written in the flow mode and without a driving cell, so the
# session reads the SDC the same way. Its derates stay in force.
set ::clock_tree_built 1
set ::env(ABSTRACT_VIEW) 1
unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE
source $::env(VIEW_ARCS_SDC)
read_spef $::env(VIEW_ARCS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# The top applies its own uncertainty.
set_clock_uncertainty 0 [all_clocks]

if {[llength [all_clocks]] != 1} {
  error "Expected one clock, found [llength [all_clocks]]."
}
set clock [lindex [all_clocks] 0]
set clock_name [get_full_name $clock]
set period [get_property $clock period]
set clock_ports [lmap source [get_property $clock sources] {get_full_name $source}]
if {[llength $clock_ports] != 1} {
  error "Clock $clock_name has [llength $clock_ports] source pins."
}
set clock_port [get_ports $clock_ports]

# CLOCK TRANSITION
lassign $::env(VIEW_ARCS_CLOCK) clock_rise clock_fall
set_input_transition -rise $clock_rise $clock_port
set_input_transition -fall $clock_fall $clock_port

# DATA INPUTS
# Input delay 0 puts the arc's reference at the clock port's edge.
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] $clock_ports]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set_input_delay 0 -clock $clock_name [get_ports $data_inputs]
set input_bound $::env(VIEW_ARCS_INPUT)

set out [open $::env(VIEW_ARCS_OUT) w]
puts $out [join [list corner $::env(VIEW_ARCS_CORNER)] \t]
puts $out [join [list clock $clock_ports $clock_rise $clock_fall] \t]
puts $out [join [list period $period] \t]
puts $out [join {kind pin edge clock_rise clock_fall data_transition value role clock_edge point} \t]
set lines 0

# Worst path end over the path groups, or an empty string.
proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# One line of the table.
proc record {args} {
  global out lines
  puts $out [join $args \t]
  incr lines
}

# No path from a data input may reach an output.
set through [find_timing_paths -from [get_ports $data_inputs] -to [get_ports $outputs] -unconstrained -group_path_count 1]
foreach end $through {
  error "Path from [get_full_name [get_property $end startpoint]] to output [get_full_name [get_property $end endpoint]]."
}

# SETUP AND HOLD OF DATA INPUTS
# At an ideal transition and at the bound, since a view arc has to hold
# anywhere between them.
foreach transition [list 0 $input_bound] {
  set_input_transition $transition [get_ports $data_inputs]
  foreach name $data_inputs {
    foreach edge {rise fall} {
      foreach {kind delay} {setup max hold min} {
        set end [worst_end -${edge}_from [get_ports $name] -path_delay $delay]
        if {$end eq ""} {
          record $kind $name $edge $clock_rise $clock_fall $transition - - - -
          continue
        }
        set start [lindex [get_property $end points] 0]
        if {abs([get_property $start arrival]) > 0.001} {
          error "$name starts at [get_property $start arrival] ps, not at its input delay of 0."
        }
        set slack [expr {[$end slack] * 1e12}]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        set capture [expr {[$end target_clk_delay] * 1e12}]
        # The requirement is taken from the slack and again from arrival,
        # margin and capture latency, so that a multicycle, a reconvergence
        # credit or an uncertainty left in force shows up as a mismatch.
        if {$kind eq "setup"} {
          set requirement [expr {$period - $slack}]
          set direct [expr {$arrival + $margin - $capture}]
        } else {
          set requirement [expr {-$slack}]
          set direct [expr {$capture + $margin - $arrival}]
        }
        if {abs($requirement - $direct) > 0.01} {
          error [format "%s %s %s: requirement %.3f ps from the slack, %.3f ps from arrival, margin and clock" \
            $name $edge $kind $requirement $direct]
        }
        set role [string map {" " _} [$end check_role]]
        set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        record $kind $name $edge $clock_rise $clock_fall $transition \
          [format %.3f $requirement] $role $clock_edge [get_full_name [get_property $end endpoint]]
      }
    }
  }
}

# CLOCK TO OUTPUT
foreach name $outputs {
  set port [get_ports $name]
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  record load $name - $clock_rise $clock_fall - [format %.4f $load] - - -
  foreach edge {rise fall} {
    foreach {kind delay} {late max early min} {
      set end [worst_end -${edge}_to $port -path_delay $delay]
      if {$end eq ""} {
        record $kind $name $edge $clock_rise $clock_fall - - - - -
        continue
      }
      set arrival [expr {[$end data_arrival_time] * 1e12}]
      record $kind $name $edge $clock_rise $clock_fall - [format %.3f $arrival] \
        [string map {" " _} [$end check_role]] rise [get_full_name [get_property $end startpoint]]
    }
  }
}

# CLOCK TREE
# Earliest and latest latency at the register clock pins, once with the
# derates and once without. The ratio shows that the session ran with OCV.
proc clock_pin_arrivals {} {
  global clock
  set pins [all_registers -clock_pins]
  if {![llength $pins]} {
    error "No register clock pins."
  }
  set arrivals {}
  foreach edge {rise fall} {
    set edge_time [expr {[$clock time $edge] * 1e12}]
    set earliest {}
    set latest {}
    foreach pin $pins {
      lappend earliest [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      lappend latest [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
    }
    dict set arrivals $edge earliest [tcl::mathfunc::min {*}$earliest]
    dict set arrivals $edge latest [tcl::mathfunc::max {*}$latest]
  }
  return $arrivals
}

set derated [clock_pin_arrivals]
unset_timing_derate
set nominal [clock_pin_arrivals]
foreach edge {rise fall} {
  foreach side {earliest latest} {
    set value [dict get $nominal $edge $side]
    record clock_$side $clock_ports $edge $clock_rise $clock_fall - [format %.3f $value] - - -
    record ocv_$side $clock_ports $edge $clock_rise $clock_fall - \
      [format %.5f [expr {[dict get $derated $edge $side] / $value}]] - - -
  }
}

puts $out [join [list end $lines] \t]
close $out
puts "VIEW ARCS SESSION DONE $::env(VIEW_ARCS_CORNER) $clock_rise $clock_fall: $lines lines"
