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

# OUTPUT LOAD
# The clock-to-output arcs are fitted to the level's own arrivals with this
# load on every output (CLOCK TO OUTPUT below). It is set before anything is
# timed on the parasitics: the timer keeps the reduced wire model of a net,
# and a load changed after that was not seen (result[24] of the tile timed
# alike with 0, 2 and 2.88 fF once timed with 0).
set probe_load 2.88
set_load $probe_load [all_outputs]

# CLOCK TRANSITION
# write_timing_model starts every arc and clock tree path from a clock port's
# transition, and would add a driving cell's own delay to them as well. The
# ports therefore get the transitions that the parent delivers, either from
# ABSTRACT_CLOCK_TRANSITION (corner, then the fastest rise and fall and the
# slowest rise and fall in ps that the parent gives any clock port, as in
# "slow {16.5 15.5 24.5 22.0}") or from CLOCK_TRANSITION_FILE (port, rise and
# fall a line, measured at this corner by clock_port_transition.tcl, which
# serves as both). Without either they are ideal.
set edges {}
if {[info exists ::env(ABSTRACT_CLOCK_TRANSITION)] && $::env(ABSTRACT_CLOCK_TRANSITION) ne ""} {
  set given $::env(ABSTRACT_CLOCK_TRANSITION)
  if {![dict exists $given $corner] || [llength [dict get $given $corner]] != 4} {
    error "ABSTRACT_CLOCK_TRANSITION has no fastest and slowest rise and fall for the $corner corner: $given"
  }
  lassign [dict get $given $corner] fast_rise fast_fall slow_rise slow_fall
  if {$fast_rise > $slow_rise || $fast_fall > $slow_fall} {
    error "ABSTRACT_CLOCK_TRANSITION gives a fastest edge slower than the slowest at the $corner corner."
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set edges [get_full_name $source] [dict get $given $corner]
    }
  }
}
if {[info exists ::env(CLOCK_TRANSITION_FILE)] && $::env(CLOCK_TRANSITION_FILE) ne ""} {
  set file [open $::env(CLOCK_TRANSITION_FILE)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "Unreadable line in $::env(CLOCK_TRANSITION_FILE): $line"
    }
    dict set edges [lindex $line 0] [concat [lrange $line 1 2] [lrange $line 1 2]]
  }
  close $file
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {![dict exists $edges [get_full_name $source]]} {
        error "$::env(CLOCK_TRANSITION_FILE) gives no transition for clock port [get_full_name $source]."
      }
    }
  }
}

# Clock ports at their fastest or slowest edges.
proc clock_edges {which} {
  dict for {name band} $::edges {
    lassign [expr {$which eq "fastest" ? [lrange $band 0 1] : [lrange $band 2 3]}] rise fall
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
  }
}
dict for {name band} $edges {
  puts "Clock port $name at the $corner corner: fastest edges [join [lrange $band 0 1] /] ps, slowest [join [lrange $band 2 3] /] ps (rise/fall)."
}

# DATA INPUT TRANSITION
# ABSTRACT_INPUT_TRANSITION gives, for each corner in ps, the transition up
# to which the parent may drive each data input, as in "slow 40 fast 25".
# The view's arcs hold for any transition from ideal up to it, and each data
# input pin gets it as its max_transition, so that the parent's repair
# buffers every net whose slew at the pin would exceed it. Without it the
# arcs assume an ideal transition that no parent net delivers: in make
# signoff at 5166ca0 the scan inputs reached the tiles with 97 ps at SS, 300
# to 400 um from their ports, and flat timing missed by 44.0 ps where the
# views passed.
set clock_ports [dict keys $edges]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set clock_ports [lsort -unique $clock_ports]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs [get_full_name $port] }
}
set input_transitions 0
set bounded_inputs {}
if {[info exists ::env(ABSTRACT_INPUT_TRANSITION)] && $::env(ABSTRACT_INPUT_TRANSITION) ne ""} {
  set given $::env(ABSTRACT_INPUT_TRANSITION)
  if {![dict exists $given $corner] || ![string is double -strict [dict get $given $corner]]} {
    error "ABSTRACT_INPUT_TRANSITION has no transition for the $corner corner: $given"
  }
  set input_transition [dict get $given $corner]
  set input_transitions [list 0 $input_transition]
  set bounded_inputs $data_inputs
  puts "Data inputs: [llength $bounded_inputs] from 0 to $input_transition ps at the $corner corner."
}

proc data_transition {value} {
  foreach name $::data_inputs { set_input_transition $value [get_ports $name] }
}

# Timing groups of a written view in order, each as pin, related pin, type
# and its lines, and the lines between them, in the layout that
# write_timing_model gives them.
proc view_parts {text} {
  set parts {}
  set pin ""
  set group {}
  set between {}
  foreach line [split $text \n] {
    if {[regexp {^    pin\("?([^"]+)"?\) \{$} $line -> name]} {
      set pin $name
    } elseif {[regexp {^      timing\(\) \{$} $line]} {
      lappend parts [list text $between]
      set between {}
      set group [list $line]
      continue
    }
    if {![llength $group]} {
      lappend between $line
      continue
    }
    lappend group $line
    if {$line eq "      \}"} {
      set body [join $group \n]
      set related ""
      regexp {related_pin : "([^"]+)";} $body -> related
      if {![regexp {timing_type : (\w+);} $body -> type]} { error "A timing group of $pin without a type." }
      lappend parts [list group $pin $related $type $group]
      set group {}
    }
  }
  lappend parts [list text $between]
  return $parts
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The lines of a group with each value of a table of the given kind
# (cell_rise, rise_constraint and the like) passed through a command.
proc map_table {lines kind command} {
  set inside 0
  set found 0
  set mapped {}
  foreach line $lines {
    if {[regexp "^ +${kind}\\(" $line]} { set inside 1 }
    if {$inside && [regexp {^( *values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set numbers [lmap value [split $values ,] { format %.5f [{*}$command [string trim $value]] }]
      set line "$head[join $numbers {,}]$tail"
      set inside 0
      incr found
    }
    lappend mapped $line
  }
  return [list $found $mapped]
}

# REQUIREMENTS
# The requirement of a check at an input from its worst path, in ps, as
# write_timing_model counts it: setup the delay from the pin less the capture
# clock's insertion plus the check's margin, hold the reverse. The SDC's own
# input delay stays, since one given with a reference pin can't be replaced,
# and the delay from the pin is the data arrival less the arrival at the pin.
proc pin_requirement {pin edge clock kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $pin] -rise_to [get_clocks $clock] \
    -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  set start [lindex [get_property $end points] 0]
  set path_delay [expr {[$end data_arrival_time] * 1e12 - [get_property $start arrival]}]
  set insertion [expr {[$end target_clk_delay] * 1e12}]
  set margin [expr {[$end margin] * 1e12}]
  return [expr {$kind eq "setup" ? $path_delay - $insertion + $margin : $insertion - $path_delay + $margin}]
}

# Requirements of every input, edge, clock and kind that has a path, as a
# dict, the worst over the clock ends and data transitions given.
proc requirements {clock_ends transitions} {
  set worst {}
  foreach clock_edge $clock_ends {
    clock_edges $clock_edge
    foreach transition $transitions {
      data_transition $transition
      foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
        foreach pin $::data_inputs {
          foreach edge {rise fall} {
            foreach kind {setup hold} {
              set value [pin_requirement $pin $edge $clock $kind]
              if {$value eq ""} continue
              set key [list $pin $edge $clock $kind]
              if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
            }
          }
        }
      }
    }
  }
  return $worst
}

proc port_clock {port} {
  foreach clock [all_clocks] {
    if {$port in [lmap source [get_property $clock sources] { get_full_name $source }]} {
      return [get_full_name $clock]
    }
  }
  error "No clock starts from $port."
}

# OCV
# write_timing_model sets the SDC's derates aside, and the parent applies
# none to a check, so every setup and hold arc is taken again from the
# level's own paths with the SDC's derates: late data and an early capture
# clock for setup, the reverse for hold. Each is the worst over the fastest
# and slowest clock edges and over the data transitions from ideal to the
# bound. On the release 1.0 tile at SS, the derates added 10 to 22 ps to
# the setup arcs and 13 to 18 ps to the hold arcs.
set clock_ends {fastest slowest}
if {[lsort -unique [lmap band [dict values $edges] { expr {[lrange $band 0 1] eq [lrange $band 2 3]} }]] eq {1}} {
  set clock_ends {slowest}
}
set worst [requirements $clock_ends $input_transitions]
puts "View: [dict size $worst] input requirements with OCV at the $corner corner."

# The same at the model's own edges and transition without derates, to test
# the sums above against write_timing_model before they replace its values.
foreach kind {cell_delay net_delay cell_check} {
  foreach when {early late} { set_timing_derate -$when 1.0 -$kind }
}
set nominal [requirements {slowest} [lindex $input_transitions end]]

# CLOCK TO OUTPUT
# Each output's arc is its longest path at the slowest clock edges.
# write_timing_model's tables leave out the load of the level's own wire to
# the pin, 7 ps at SS on result[24] of the release 1.0 tile, so each table
# is shifted to the level's own arrival at the probe load, one of the
# tables' own load points, and keeps its slope, which is the driver's. The
# arrivals are read before any model is written, since write_timing_model
# times the outputs without their load. The timer reads one arc of a kind
# between two pins, so the shortest path, which the parent's hold needs, is
# left to the parent's early derate on this cell: the ratio of the shortest
# path at the fastest edges to the longest is reported for it.
set period_of {}
foreach clock [all_clocks] { dict set period_of [get_full_name $clock] [get_property $clock period] }
set arrivals {}
foreach load [list $probe_load] {
  foreach {clock_edge delay} {slowest max fastest min} {
    clock_edges $clock_edge
    foreach clock [dict keys $period_of] {
      foreach port [all_outputs] {
        set pin [get_full_name $port]
        foreach edge {rise fall} {
          set end [lindex [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to $port \
            -path_delay $delay -group_path_count 1] 0]
          if {$end eq ""} continue
          set arrival [expr {[$end data_arrival_time] * 1e12}]
          if {$arrival <= 0 || $arrival >= [dict get $period_of $clock]} {
            error "The $delay path from $clock to $pin ($edge) arrives at $arrival ps, outside the first period."
          }
          dict set arrivals [list $pin $clock $edge $clock_edge $load] $arrival
        }
      }
    }
  }
}

# MODELS
# The slowest clock edges give the view with its longest clock tree path and
# its clock-to-output arcs, the fastest its shortest clock tree path.
# write_timing_model sets the SDC's derates aside, so these are nominal
# delays, to which the parent applies its own derates as to any cell.
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
data_transition [lindex $input_transitions end]
clock_edges fastest
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.fastest
clock_edges slowest
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
set parts [view_parts [read_text $view]]
set fastest_groups {}
foreach part [view_parts [read_text $view.fastest]] {
  if {[lindex $part 0] eq "group"} { dict set fastest_groups [lrange $part 1 3] [lindex $part 4] }
}
file delete $view.fastest

proc table_value {lines kind load} {
  set inside 0
  foreach line $lines {
    if {[regexp "^ +${kind}\\(" $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {index_1\("([^"]+)"\)} $line -> text]} { set index [lmap value [split $text ,] { string trim $value }] }
    if {[regexp {values\("([^"]+)"\)} $line -> text]} {
      set values [lmap value [split $text ,] { string trim $value }]
      break
    }
  }
  if {![info exists values] || ![info exists index] || [llength $index] != [llength $values] || [llength $index] < 2} {
    error "No load table $kind to read."
  }
  for {set i 1} {$i < [llength $index] - 1 && $load > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# WRITING
# A check arc gains what OCV and the clock and data ranges add to the
# level's own requirement over the nominal one at the model's own edges,
# a clock-to-output arc the shift to the level's own arrival. The nominal
# requirement must equal the model's arc, or differ by whole periods of the
# fastest clock where a multicycle path shifts the model's edges (scan_en of
# the top in the flow's mode, one clk period).
set text {}
set checks 0
set shifted {}
set outputs 0
set largest 0.0
set shifts {}
set ratios {}
foreach part $parts {
  if {[lindex $part 0] eq "text"} {
    lappend text {*}[lindex $part 1]
    continue
  }
  lassign $part - pin related type lines
  set key [list $pin $related $type]
  if {[regexp {^(setup|hold)_rising$} $type -> kind]} {
    set clock [port_clock $related]
    foreach edge {rise fall} {
      if {![regexp "${edge}_constraint\\(" [join $lines \n]]} continue
      set measured [list $pin $edge $clock $kind]
      if {![dict exists $worst $measured] || ![dict exists $nominal $measured]} {
        error "No $kind path from $pin ($edge) to $clock for its arc."
      }
      set pattern [format {%s_constraint\(scalar\)\s*.\s*values\("([^"]+)"\)} $edge]
      if {![regexp $pattern [join $lines \n] -> written]} {
        error "The $type arc of $pin has no scalar ${edge}_constraint."
      }
      set offset [expr {$written - [dict get $nominal $measured]}]
      set period [tcl::mathfunc::min {*}[dict values $period_of]]
      set periods [expr {round($offset / $period)}]
      set difference [expr {abs($offset - $periods * $period)}]
      if {$difference > $largest} {
        set largest $difference
        set largest_arc "$type $edge of $pin"
      }
      if {$periods != 0} { lappend shifted "$type $edge of $pin ($periods)" }
      set value [expr {[dict get $worst $measured] + $offset}]
      lassign [map_table $lines ${edge}_constraint [list apply {{value ignored} { set value }} $value]] found lines
      if {$found != 1} { error "The $type arc of $pin has $found ${edge}_constraint tables." }
      incr checks
    }
  } elseif {[regexp {_(rising|falling)$} $type] || $type in {recovery removal}} {
    error "The $type arc of $pin is not one that this view knows how to write."
  }
  if {$type eq "min_clock_tree_path"} {
    if {![dict exists $fastest_groups $key]} { error "The fastest model has no $type arc of $pin." }
    set lines [dict get $fastest_groups $key]
  }
  if {$type eq "rising_edge"} {
    set clock [port_clock $related]
    foreach edge {rise fall} {
      set late [list $pin $clock $edge slowest $probe_load]
      set early [list $pin $clock $edge fastest $probe_load]
      if {![dict exists $arrivals $late] || ![dict exists $arrivals $early]} {
        error "No path from $clock to $pin ($edge) for its arc."
      }
      set shift [expr {[dict get $arrivals $late] - [table_value $lines cell_$edge $probe_load]}]
      lassign [map_table $lines cell_$edge [list ::tcl::mathop::+ $shift]] found lines
      if {$found != 1} { error "The arc of $pin has $found cell_$edge tables." }
      lappend shifts $shift
      lappend ratios [expr {[dict get $arrivals $early] / [dict get $arrivals $late]}]
      incr outputs
    }
  }
  lappend text {*}$lines
}
puts [format "View: the nominal requirements are within %.3f ps of write_timing_model's arcs, %d of them whole periods apart%s." \
  $largest [llength $shifted] [expr {[llength $shifted] ? ": [join $shifted {, }]" : ""}]]
if {$largest > 0.5} {
  error "The nominal requirements differ from write_timing_model's arcs by up to $largest ps ($largest_arc)."
}
if {$checks != [dict size $worst]} {
  error "The model has $checks check arcs where the level's own paths give [dict size $worst]."
}
if {$outputs} {
  puts [format "View: clock-to-output tables shifted by %+.1f to %+.1f ps; shortest paths %.4f to %.4f of the longest." \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] \
    [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
}
puts "View: $checks check arcs with OCV and $outputs clock-to-output edges at the $corner corner."

# Data pins bounded to the transition that their arcs hold for.
set text [join $text \n]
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
if {[llength $bounded_inputs]} {
  puts "Data inputs: max_transition $input_transition ps on $bounded pins of the $corner view."
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
