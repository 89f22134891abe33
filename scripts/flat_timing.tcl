set started [clock seconds]
set results [open $::env(FLAT_RESULTS) w]

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc step {name} {
  puts "flat_timing: $name at [expr {[clock seconds] - $::started}] s"
}

proc ps {value} {
  format %.1f $value
}

# Count, least, mean and greatest of a list of times in ps
proc spread {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [ps [tcl::mathfunc::min {*}$values]] [ps $mean] [ps [tcl::mathfunc::max {*}$values]]
}

# LIBRARIES
# The kit's cells come first, since the first library read sets the units
# (ps), and the SRAM's Liberty is in ns.
suppress_msg 1212
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
set kit_libraries [lmap library [get_libs *] { get_name $library }]
foreach file $::env(FLAT_MACRO_LIBERTY) {
  read_liberty $file
}
set macro_cells {}
foreach library [get_libs *] {
  if {[get_name $library] in $kit_libraries} continue
  foreach cell [get_lib_cells [get_name $library]/*] {
    lappend macro_cells [get_name $cell]
  }
}

# NETLISTS
step "netlists"
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design $::env(FLAT_TOP)

# A cell without Liberty becomes a black box. Tap cells have no pins and do
# no harm, anything else would drop its paths.
set empty 0
set connected 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -of_objects $instance]]} {
    incr connected
    puts "black box with pins: [get_full_name $instance] ([get_property $instance ref_name])"
  } else {
    incr empty
  }
}
result blackbox $connected $empty
result cells [llength [get_cells -hierarchical *]]

# PARASITICS
step "parasitics"
# The top's own SPEF, then the block's SPEF once for every copy of it.
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
  result parasitics $::env(FLAT_TOP) top
}
set block_instances {}
foreach {block spef} $::env(FLAT_BLOCKS) {
  set instances [get_cells -hierarchical -filter "ref_name == $block" *]
  result instances $block [llength $instances]
  foreach instance $instances {
    set path [get_full_name $instance]
    read_spef -path $path $spef
    lappend block_instances $path
    result parasitics $path $block
  }
}

# CONSTRAINTS
step "constraints"
# Sign-off's view after the tree: clock_tree_built makes at_mean_arrival
# count port budgets from the propagated register arrivals.
source /opt/signoff/sdc.tcl
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
source $::env(FLAT_SDC)
# Shift mode holds scan_en at 1, and sta passes no clock edge through an
# ICG whose SE is held at 1, so the registers behind the clock gates would
# go untimed. Here scan_en is left free instead: every shift path is timed
# along with the functional ones, a superset of the mode's checks.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set enables [get_ports -quiet scan_en]
  if {![llength $enables]} {
    error "shift mode: no scan_en port to leave free"
  }
  unset_case_analysis $enables
  result shift_enable_free [get_full_name $enables]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  result reference $clock $pin
}

# SETUP AND HOLD
step "setup and hold"
file mkdir $::env(FLAT_REPORTS)
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    result $check none none
  } else {
    result $check [ps [sta::time_sta_ui $worst]] [ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    result path $check [ps [sta::time_sta_ui [$end slack]]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORTS)/$check.rpt
}

# PARASITICS READ
step "annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set channel [open $::env(FLAT_REPORTS)/parasitics.rpt w]
puts -nonewline $channel $text
close $channel
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $text] != 2} {
  error "report_parasitic_annotation gave no counts"
}

# Dummy clock loads drive no net, so they are counted apart. A name that
# can't be found again counts as a net without parasitics.
set unannotated 0
set partial 0
set unconnected 0
set kind unannotated
foreach line [split $text \n] {
  if {[regexp {Found \d+ partially} $line]} {
    set kind partial
  }
  if {[regexp {^Found} $line] || [string trim $line] eq ""} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
    incr unconnected
  } else {
    incr $kind
  }
}
result unannotated $unannotated $partial $unconnected

# UNCONSTRAINED ENDPOINTS
step "unconstrained endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set channel [open $::env(FLAT_REPORTS)/unconstrained.rpt w]
puts -nonewline $channel $text
close $channel

# check_setup also lists the reset synchronizers' first stages, which only
# a set_max_delay from an unclocked port bounds. An endpoint with a slack
# is constrained.
set unconstrained 0
foreach line [lrange [split [string trim $text] \n] 1 end] {
  set name [string trim $line]
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 1
      && ([get_property $object slack_max] ne "INF" || [get_property $object slack_min] ne "INF")} continue
  incr unconstrained
}
result unconstrained $unconstrained

# CLOCK ARRIVAL
step "clock arrival"
# The helper's latencies give each register's active edge, midway between
# early and late. SRAM read clocks count among them in sta, so macros are
# split off and their clock pins measured on their own.
set latencies [::clock_arrival::latencies]
set registers 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_cells} continue
  incr registers
  set clocked 0
  dict for {clock pins} $latencies {
    if {[dict exists $pins $pin]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    incr unclocked
  }
}
result registers $registers $unclocked

# The clock with the most registers comes first, as the reference.
set clocks [lsort -integer -decreasing -index 1 [lmap {clock pins} $latencies { list $clock [dict size $pins] }]]
foreach entry $clocks {
  set clock [lindex $entry 0]
  set pins [dict get $latencies $clock]
  set groups {}
  dict for {pin corners} $pins {
    if {[get_property [$pin instance] ref_name] in $macro_cells} continue
    set time [sta::time_sta_ui [lindex $corners 1]]
    set group top
    set name [get_full_name $pin]
    foreach instance $block_instances {
      if {[string first $instance/ $name] == 0} {
        set group $instance
      }
    }
    dict lappend groups $group $time
    dict lappend groups all $time
  }
  dict for {group times} $groups {
    result arrival $clock $group {*}[spread $times]
  }
}
set macro_times {}
foreach cell $macro_cells {
  foreach instance [get_cells -hierarchical -filter "ref_name == $cell" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {![sta::is_clock $pin]} continue
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict lappend macro_times $clock [sta::time_sta_ui [lindex $corners 1]]
      }
    }
  }
}
dict for {clock times} $macro_times {
  result arrival $clock macro {*}[spread $times]
}

result runtime [expr {[clock seconds] - $started}]
result done
close $results
