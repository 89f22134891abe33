source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# The flow's stages each bar these cells; without this, slew repair chose
# HB1xp67 for a 28 fF load (652 ps of slew) in a trial on run final.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The run's own extraction. extract_parasitics would drop the wires' patches
# from the database that is written here, so it is not called, and no
# estimate replaces it: the nets that the ECO makes or changes are timed
# without their new wires until the final report extracts them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# CONSTRAINTS
# The port budgets count from the registers' mean arrival, so the SDC is
# read after the parasitics, as sign-off reads it.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# SETUP
# Setup is repaired by swapping the threshold voltage of the cells on the
# failing paths to the fastest flavour. The flavours share their layout and
# pins, so dbInst swapMaster keeps every wire, and no net is routed again
# for it. The first pass runs before the incremental global route is
# loaded; a second runs after hold repair, on the cells that it left slow.
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# Swaps the non-clock cells of every path within ECO_SETUP_MARGIN of a
# setup miss, in rounds, and returns the names of the swapped cells.
proc swap_failing_paths {stage} {
  set margin $::env(ECO_SETUP_MARGIN)
  set all {}
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {![llength $ends]} break
    # The paths are read in full before any swap, which invalidates them.
    # Their pins run from the endpoint back through the clock tree, whose
    # cells are left as they are.
    set names {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[sta::is_clock $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} { dict set names [[$iterm getInst] getName] 1 }
      }
    }
    set swapped 0
    foreach name [dict keys $names] {
      set inst [[ord::get_db_block] findInst $name]
      if {[$inst isFixed]} continue
      set faster [faster_master [$inst getMaster]]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      lappend all $name
      incr swapped
    }
    utl::info FLW 957 [format "ECO setup %s round %d: %d paths within the margin, %d cells swapped, worst setup %.1f ps." \
      $stage $round [llength $ends] $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {!$swapped} break
  }
  return $all
}

set block [ord::get_db_block]

# LONG CLOCK LEAVES
# The tree builder left a few leaves whose registers lie 60 to 100 um apart,
# and their far clock pins see up to 190 ps of slew at TT on the routed
# wires (run final). Registers more than ECO_LEAF_REACH um from their leaf
# buffer are gathered in groups of at most that diameter, and each group
# gets a clock buffer of its own at its centre. That buffer hangs on the net
# that drives the leaf buffer, so that it stands in for the leaf's stage
# instead of following it. Driven from the leaf itself, in make signoff at
# 453cc48, such groups arrived 35 to 57 ps after the registers' mean at SS
# and set the longest clock tree path of the top's views.
proc far_clock_groups {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_LEAF_REACH) * $dbu}]
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {DFF|SDF} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far [list $iterm $x $y] }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach} { lappend group $sink } else { lappend rest $sink }
      }
      lappend groups [list $net $group]
      set far $rest
    }
  }
  return $groups
}

proc split_clock_group {net group index} {
  set leaf_input [input_iterm [[$net getFirstOutput] getInst]]
  if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} {
    utl::error FLW 997 "ECO: the leaf buffer of [$net getName] has no driven input."
  }
  set parent [$leaf_input getNet]
  set xs {}
  set ys {}
  foreach sink $group {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set buffer [odb::dbInst_create [ord::get_db_block] $master eco_clock_$index]
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create [ord::get_db_block] eco_clock_net_$index]
  $leaf setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $parent }
    if {[$pin isOutputSignal]} { $pin connect $leaf }
  }
  lappend ::eco_net_names [$parent getName]
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
}

# CLOCK GATES THAT DRIVE MACROS
# The RTL's clock gates are ICGx1. One that drives an SRAM's clock pin
# (25 fF) saw 383 to 413 ps of slew at SS on the routed wires of the first
# round of run final_eco, over the 320 ps limit, and repair_design leaves
# clock nets alone. The tree stage makes them ICGx2, and a cloned gate that
# drives eight group roots over 80 um saw 457 ps (run final at 5562455).
# Each gate up to ICGx4 whose output slew is within ECO_SLEW_MARGIN percent
# of its limit takes the smallest larger size of its family that brings it
# under that bound.
#
# SLEW LIMITS
# Each pin is held to its own limit: the cells' 320 ps, and the 40 ps (at
# SS) that the tile's views give each data input. One bound for all, taken
# from the pin of least slack, left two tile pins at 40.7 and 40.6 ps after
# the ECO of the release build at efec4c6, and sign-off failed the top on
# them. The limits are read from the timer's own slew report, in order of
# slack, until the last pin read has more slack than the margin of the
# largest limit, so that no pin left out can be within its margin.
proc read_slew_limits {} {
  set file $::env(REPORTS_DIR)/6_eco_slew_limits.txt
  for {set count 20000} {1} {set count [expr {$count * 4}]} {
    report_check_types -max_slew -max_count $count > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set limits {}
    set rows 0
    set last_slack -1e30
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] \
            -> name limit slew slack]} continue
      incr rows
      set last_slack $slack
      if {![dict exists $limits $name] || $slack < [lindex [dict get $limits $name] 1]} {
        dict set limits $name [list $limit $slack]
      }
    }
    if {!$rows} { utl::error FLW 971 "ECO: the slew report gave no pin with a limit." }
    set largest [tcl::mathfunc::max {*}[lmap pair [dict values $limits] { lindex $pair 0 }]]
    if {$rows < $count || $last_slack > $largest * $::env(ECO_SLEW_MARGIN) / 100.0} break
  }
  set ::slew_limit_default $largest
  set ::slew_limits $limits
  set tight 0
  dict for {name pair} $limits {
    if {[lindex $pair 0] < $largest} { incr tight }
  }
  utl::info FLW 972 [format "ECO: slew limits of %d pins read (%d rows); %d of them under the largest limit, %.1f ps." \
    [dict size $limits] $rows $tight $largest]
}

# A pin is over its bound when its slack, at the corner where it is least,
# is under ECO_SLEW_MARGIN percent of that corner's limit: the tiles' views
# give 40 ps at SS and 25 ps at FF, so a pin's slew at one corner is never
# held to another corner's limit (the first run of this check compared the
# SS slew with the FF limit and planned 658 splits for pins at 23 ps). A pin
# that the report left out has more slack than the largest limit's margin.
# Returns the pin's room under its bound, in ps.
proc pin_slew_room {name} {
  if {![dict exists $::slew_limits $name]} {
    return [expr {$::slew_limit_default * $::env(ECO_SLEW_MARGIN) / 100.0}]
  }
  lassign [dict get $::slew_limits $name] limit slack
  return [expr {$slack - $limit * $::env(ECO_SLEW_MARGIN) / 100.0}]
}

proc weak_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICGx[1-4]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
    set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
    if {[pin_slew_room [$inst getName]/GCLK] < 0.0} { lappend gates [list $inst $slew] }
  }
  return $gates
}

proc size_up_gate {inst} {
  regexp {^ICGx([1-4])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> current flavour
  # The gates' outputs have the cells' limit at every corner, so the SS
  # slew that slew_max gives is held to it.
  set bound [expr {$::slew_limit_default * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  foreach size {2 3 4 5} {
    if {$size <= $current} continue
    set master [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
    if {$slew <= $bound} break
  }
  return [list [[$inst getMaster] getName] $slew]
}

# PORT REGISTERS FAR FROM THE CLOCK'S MEAN
# Sign-off bounds how far each port register's clock arrives from the
# clock's mean. In run final_eco (first round) twelve of them arrived 65 to
# 81 ps after it at SS: their leaf buffers stand at the die's left edge, 75
# to 130 um from the tree buffer that drives them, and the wire between
# takes about 100 ps. Such a leaf buffer is driven instead from the tree
# buffer one or more levels up whose arrival brings its port registers
# nearest the mean. The new arrival is predicted from the old one, the
# difference between the two drivers' output arrivals, and
# ECO_WIRE_DELAY ps for each um by which the new driver stands farther from
# the leaf buffer (0.6: the routed leaf wires of run final_eco took 0.55 to
# 0.75 ps a um with their buffer).
proc skipped_port {name} {
  foreach pattern $::env(ECO_PORT_SKIP) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc is_register_master {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![skipped_port $name]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![skipped_port [get_full_name $port]]} { lappend outputs $port }
  }
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[is_register_master [$inst getMaster]]} { dict set names [$inst getName] $inst }
  }
  return [dict values $names]
}

proc clock_pin_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![is_register_master [$inst getMaster]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc buffer_driving {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {![string match BUFx* [[$inst getMaster] getName]]} { return NULL }
  return $inst
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc output_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

proc distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Returns {leaf_buffer new_net predicted_worst old_worst registers} for
# each leaf that should be driven from higher up.
proc late_port_leaves {} {
  set ports [port_registers]
  utl::info FLW 972 "ECO: [llength $ports] port registers."
  set bound $::env(ECO_PORT_SKEW)
  set plans {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set members {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set members [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
    set mean [register_mean $clock]
    set leaves {}
    foreach inst $ports {
      if {![dict exists $members [$inst getName]]} continue
      set offset [expr {[clock_pin_arrival $inst] - $mean}]
      if {abs($offset) > $bound} {
        utl::info FLW 973 [format "ECO: port register %s at %+.1f ps from the mean of %s." [$inst getName] $offset $clock_name]
      }
      if {$offset <= $bound} continue
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $leaves [$net getName]] || $offset > [dict get $leaves [$net getName]]} {
        dict set leaves [$net getName] $offset
      }
    }
    dict for {leaf_name worst} $leaves {
      set leaf [[ord::get_db_block] findNet $leaf_name]
      set leaf_buffer [buffer_driving $leaf]
      if {$leaf_buffer eq "NULL"} continue
      set parent_net [[input_iterm $leaf_buffer] getNet]
      set parent [buffer_driving $parent_net]
      if {$parent eq "NULL"} continue
      set parent_arrival [output_arrival $parent]
      set parent_distance [distance_um $parent $leaf_buffer]
      set best {}
      set ancestor $parent
      for {set level 0} {$level < 4} {incr level} {
        set up_net [[input_iterm $ancestor] getNet]
        set ancestor [buffer_driving $up_net]
        if {$ancestor eq "NULL"} break
        set predicted [expr {$worst - ($parent_arrival - [output_arrival $ancestor])
          + $::env(ECO_WIRE_DELAY) * ([distance_um $ancestor $leaf_buffer] - $parent_distance)}]
        if {![llength $best] || abs($predicted) < abs([lindex $best 1])} {
          set best [list [[$ancestor findITerm Y] getNet] $predicted]
        }
      }
      if {![llength $best] || abs([lindex $best 1]) >= $worst - 10.0} continue
      lassign $best new_net predicted
      lappend plans [list $leaf_buffer $new_net $predicted $worst]
    }
  }
  return $plans
}

proc drive_leaf_from {leaf_buffer new_net} {
  set iterm [input_iterm $leaf_buffer]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $new_net
  return [list $old_net $new_net]
}

# A buffer is taken out by moving its loads onto its input net and
# deleting it and its output net. remove_buffers merges the two nets in a
# way that the incremental global route cannot follow (GRT-0703 in a trial
# on run final). A buffer whose output net reaches a port stays.
proc bypass_buffer {inst} {
  set input [input_iterm $inst]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {[llength [$out_net getBTerms]]} { return "" }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}

# TILE CLOCK PINS
# The tiles are alike, so their clock pins should arrive together. In run
# final the tap of g_tile[6] kept a delay buffer, sized on placement
# estimates, that left its clock pin 35 ps after the tiles beside it once
# routed, and flat timing found its registers 36.6 ps after the top's mean
# (setup -26.6 ps from its result_valid). A tap delay buffer on the clock
# path of a hardened block (CTS_TAPPED_MACROS) whose pin arrives more than
# ECO_PORT_SKEW ps after the median of its like is removed, when that brings
# the pin nearer the median.
proc late_macro_taps {} {
  set plans {}
  foreach master $::env(CTS_TAPPED_MACROS) {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        lappend pins [list $iterm $arrival]
      }
    }
    if {[llength $pins] < 3} continue
    set sorted [lsort -real [lmap entry $pins { lindex $entry 1 }]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    foreach entry $pins {
      lassign $entry iterm arrival
      set late [expr {$arrival - $median}]
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      utl::info FLW 981 [format "ECO: %s arrives %+.1f ps from the median of its like." $pin_name $late]
      if {$late <= $::env(ECO_PORT_SKEW)} continue
      set net [$iterm getNet]
      while {1} {
        set buffer [buffer_driving $net]
        if {$buffer eq "NULL" || ![string match tap_delay_* [$buffer getName]]} break
        set delay [expr {[output_arrival $buffer] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
        if {abs($late - $delay) >= abs($late)} break
        lappend plans [list $buffer $delay $pin_name $late]
        set late [expr {$late - $delay}]
        set net [[input_iterm $buffer] getNet]
      }
    }
  }
  return $plans
}

# ROUTER VIOLATIONS
# The incremental router fixes only the nets that it routes: 258 violations
# of the first timing round on run final_eco stayed through 37 passes, most
# of them old wires of untouched nets beside the round's new cells. The
# nets that a stage's router report names are routed again by the next
# attempt or stage.
proc router_violations {report} {
  if {![file exists $report]} { return {0 {}} }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach token [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $token -> name] && $name ni {VDD VSS}} { dict set names $name 1 }
    }
  }
  return [list [regexp -all {violation type:} $text] [dict keys $names]]
}

# HOLD BUFFERS ON SETUP MISSES
# A port register that moved to the mean leaves the hold buffers that its
# late clock needed on its input paths (five on result_ready in run
# final_eco, 150 ps at SS). A hold buffer on a path that misses setup is
# removed when the worst hold slack through it, less its own delay at the
# fast corner, stays above ECO_HOLD_MARGIN.
set ::kept_buffers {}
proc remove_spare_hold_buffers {} {
  set removed {}
  # One buffer a round, the one with the most hold room, so that no two
  # buffers of one path are judged apart.
  for {set round 0} {$round < 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    set best {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $name]} continue
        if {![string match BUFx* [[$inst getMaster] getName]] || [dict exists $::kept_buffers $name]} continue
        set room [expr {[get_property [get_pins $name/Y] slack_min]
          - ([get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise])}]
        if {$room < $::env(ECO_HOLD_MARGIN)} continue
        if {![llength $best] || $room > [lindex $best 1]} { set best [list $inst $room] }
      }
    }
    if {![llength $best]} break
    lassign $best inst room
    set name [$inst getName]
    set kept_net [bypass_buffer $inst]
    if {$kept_net eq ""} {
      dict set ::kept_buffers $name 1
      continue
    }
    lappend ::eco_net_names $kept_net
    lappend removed $name
    utl::info FLW 974 [format "ECO unbuffer round %d: %s removed (%.1f ps of hold room), worst setup %.1f ps, worst hold %.1f ps." \
      $round $name $room [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  return $removed
}

# LONG WIRES
# After the second round on run final the worst setup path (g_tile[7]'s
# result_valid to the result FIFO's entry gate, -10.2 ps at SS with every
# cell SLVT) lost 51 ps on a 136 um wire and 74 ps on a 175 um wire into
# the gate's enable, and the five data slew misses were at the far end of
# 90 to 140 um nets. Repair inside the round times new nets without wires,
# so repair_design had put its buffers beside the drivers. Here such a wire
# gets a buffer half way along it, placed by hand before any other repair:
# on a path within ECO_SETUP_MARGIN of a setup miss, each wire whose delay
# at the slow corner exceeds ECO_SPLIT_DELAY ps, and on any net, the loads
# more than ECO_SPLIT_LENGTH um from their driver whose slew is over the
# bound. A setup split takes ECO_SPLIT_SETUP_BUFFER and a slew split
# ECO_SPLIT_BUFFER. In the first trial both took BUFx4f: the 58 slew splits
# left no slew miss, but on the setup path the buffer took 31 to 35 ps and
# drove its half of the wire in 27 to 28 ps, so the 137 um wire went from
# 49.6 ps to 70.5 ps with its buffer and setup from -10.2 to -21.6 ps; the
# enable's split still gained 8 ps, mostly in the gate's setup time (67.4 to
# 46.7 ps at 224 and 89 ps of slew). The names and places are read in full before the first insertion,
# since two trials that read the timer between raw database edits crashed
# OpenROAD; the insertions go through insert_buffer, which keeps the timer
# informed.
# Names here are the timer's (get_full_name, found with sta::find_pin);
# the database's escape the brackets.
proc pin_arrival {pin edge} {
  return [get_property $pin arrival_max_$edge]
}

proc inside_macro {x y} {
  set halo [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 - $halo && $y <= $y1 + $halo} { return 1 }
  }
  return 0
}

# A point inside a macro's box (with its halo) is moved straight out of it
# to the nearest side, by at most ECO_SPLIT_SHIFT um, where that lands
# outside every macro; {} if it can't. In the build at 66fed31 eight slew
# plans found no point at all: their drivers stood in the channels between
# tiles and their loads on a tile's west edge, so the whole line from
# driver to pin lay within the tile's 2 um halo. repair_design then put
# BUFx2 cells beside the drivers, 14 to 19 um from the pins, and two tile
# pins ended at 40.52 and 40.13 ps at SS against their 40 ps limit.
proc outside_point {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {2 * $dbu}]
  set reach [expr {$::env(ECO_SPLIT_SHIFT) * $dbu}]
  if {![inside_macro $x $y]} { return [list $x $y] }
  set best {}
  set best_move [expr {$reach + 1}]
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 - $halo || $x > $x1 + $halo || $y < $y0 - $halo || $y > $y1 + $halo} continue
    foreach candidate [list [list [expr {$x0 - $halo - 1}] $y] [list [expr {$x1 + $halo + 1}] $y] \
                           [list $x [expr {$y0 - $halo - 1}]] [list $x [expr {$y1 + $halo + 1}]]] {
      lassign $candidate cx cy
      set move [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$move < $best_move && ![inside_macro $cx $cy]} {
        set best $candidate
        set best_move $move
      }
    }
  }
  return $best
}

# The point on the straight line from driver to loads nearest its middle
# that lies outside every macro, in um; failing that, the point nearest the
# middle that outside_point can move out of them; {} if there is none. The
# line is tried whole before any point is moved: in trial top-final_shift,
# moving the half-way point of a setup split on the scan_in[0] route (whose
# line had a free point further on) took that path from +10.6 to -0.2 ps.
# Trial top-final_shift also put the splits of tile pins three quarters of the
# way to them, which left one split buffer's input at 319.0 ps against its
# 320 ps limit; they stand half way like the rest.
proc split_point {dx dy lx ly} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach move {0 1} {
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
      set x [expr {$dx + $fraction * ($lx - $dx)}]
      set y [expr {$dy + $fraction * ($ly - $dy)}]
      if {$move} {
        set point [outside_point $x $y]
      } elseif {![inside_macro $x $y]} {
        set point [list $x $y]
      } else {
        set point {}
      }
      if {[llength $point]} {
        lassign $point x y
        return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  return {}
}

proc read_macro_boxes {} {
  set ::macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc long_wire_plans {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  read_macro_boxes
  # Setup: the data pins of the failing paths, read as names first.
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack]
  set loads {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin]} continue
      lappend loads [get_full_name $pin]
    }
  }
  set plans {}
  foreach name [lsort -unique $loads] {
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set delay -1e9
    foreach edge {rise fall} {
      set delay [expr {max($delay, [pin_arrival $pin $edge] - [pin_arrival $driver_pin $edge])}]
    }
    if {$delay <= $::env(ECO_SPLIT_DELAY)} continue
    dict lappend plans [$net getName] [list $name [format "setup, %.1f ps of wire" $delay] setup]
  }
  # Slew: loads over their bound on any data net; those held to the
  # largest limit only where they lie more than ECO_SPLIT_LENGTH um from
  # their driver, those with a tighter limit of their own (the tiles' data
  # inputs) at any distance.
  set reach [expr {$::env(ECO_SPLIT_LENGTH) * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set name [get_full_name $pin]
      set tight [expr {[dict exists $::slew_limits $name] && [lindex [dict get $::slew_limits $name] 0] < $::slew_limit_default}]
      lassign [$iterm getAvgXY] ok lx ly
      if {!$tight && abs($lx - $dx) + abs($ly - $dy) <= $reach} continue
      if {[sta::is_clock $pin]} continue
      if {[pin_slew_room $name] >= 0.0} continue
      set slew [get_property $pin slew_max]
      dict lappend plans [$net getName] [list [get_full_name $pin] [format "slew %.1f ps" $slew] slew]
    }
  }
  # One buffer a net, half way from the driver to the centre of the loads
  # that it takes.
  set result {}
  dict for {net_name entries} $plans {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] ok dx dy
    set names [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    set xs {}
    set ys {}
    foreach name $names {
      lassign [[sta::sta_to_db_pin [sta::find_pin $name]] getAvgXY] ok lx ly
      lappend xs $lx
      lappend ys $ly
    }
    set lx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set ly [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set point [split_point $dx $dy $lx $ly]
    if {![llength $point]} {
      utl::info FLW 991 "ECO: no place outside the macros to split $net_name."
      continue
    }
    set buffer $::env(ECO_SPLIT_BUFFER)
    if {"setup" in [lmap entry $entries { lindex $entry 2 }]} { set buffer $::env(ECO_SPLIT_SETUP_BUFFER) }
    lappend result [list $net_name $names $point [lindex $entries 0 1] \
      [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}] $buffer]
  }
  return $result
}

# The first instance name PREFIX_N that no cell has, so that each round's
# new cells get names of their own.
proc fresh_name {prefix} {
  for {set index 1} {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {incr index} {}
  return ${prefix}_$index
}

proc split_long_wires {plans} {
  set index 0
  foreach plan $plans {
    lassign $plan net_name names point reason length buffer
    set pins [lmap name $names { sta::find_pin $name }]
    set name [fresh_name eco_split]
    insert_buffer -load_pins $pins -buffer_cell $buffer -location $point \
      -buffer_name $name -net_name ${name}_net
    incr index
    lappend ::eco_net_names $net_name
    utl::info FLW 990 [format "ECO: %s (%.0f um, %s) split at (%.1f, %.1f) for %d loads by %s." \
      $net_name $length $reason {*}$point [llength $names] $buffer]
  }
  return $index
}

# LOCAL BUFFERS ON SETUP MISSES
# A buffer that drives one or two pins beside it, from a driver beside it,
# serves neither a long wire nor a large load, and on a failing path it is
# only delay: after the first split trial round, g_entry[1]'s path
# (-11.7 ps) passed rebuffer24659 (BUFx3, 19.6 ps, 1.7 fF of load), 14 um
# from its driver. Such a buffer on a setup miss, with every pin within
# ECO_UNBUFFER_REACH um of it and over 12 ps of delay, is taken out when
# its hold room (as for the hold buffers above) stays above the hold
# margin; one a path, the slowest. The candidates are read before any edit
# and taken out last, with no timer query after them, since raw database
# edits followed by timer queries and repair crashed OpenROAD in trials.
proc local_setup_buffers {} {
  set block [ord::get_db_block]
  set reach [expr {$::env(ECO_UNBUFFER_REACH) * [$block getDbUnitsPerMicron]}]
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set paths {}
  foreach end $ends {
    set names {}
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]] || [string match eco_split_* [$inst getName]]} continue
      lappend names [$inst getName]
    }
    lappend paths $names
  }
  set plans {}
  foreach names $paths {
    set best {}
    foreach name $names {
      set inst [$block findInst $name]
      set out_net [[$inst findITerm Y] getNet]
      set in_net [[input_iterm $inst] getNet]
      set driver [$in_net getFirstOutput]
      if {[llength [$out_net getBTerms]] || $driver eq "NULL"} continue
      lassign [$inst getLocation] x y
      set pins [list $driver]
      foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend pins $iterm }
      }
      if {[llength $pins] > 3} continue
      set near 1
      foreach iterm $pins {
        lassign [$iterm getAvgXY] ok px py
        if {abs($px - $x) + abs($py - $y) > $reach} { set near 0 }
      }
      if {!$near} continue
      set delay 0.0
      foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_max_$edge]
          - [get_property [get_pins $name/A] arrival_max_$edge])}]
      }
      set room [expr {[get_property [get_pins $name/Y] slack_min]
        - ([get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise])}]
      if {$delay < 12.0 || $room < $::env(ECO_HOLD_MARGIN)} continue
      if {![llength $best] || $delay > [lindex $best 1]} { set best [list $name $delay $room] }
    }
    if {[llength $best] && [lindex $best 0] ni [lmap plan $plans { lindex $plan 0 }]} { lappend plans $best }
  }
  return $plans
}

# LONG GROUP WIRES
# A register group's root hangs on its band's trunk tap, and the groups east
# of the tiles lie 80 to 126 um from it. Such a wire took 32 to 57 ps at SS
# and as much at FF, where the cells beside it take 60% of their SS delay,
# so these groups arrived up to 32 ps after the registers' mean at FF
# against 11 ps at SS, and set the longest clock tree path of the top's
# views at TT and FF (make signoff at 453cc48). A group root farther than
# ECO_GROUP_WIRE um from its driver gets a repeater, ECO_GROUP_REPEATER, half
# way, which halves the wire and puts a cell's delay in place of the rest.
proc long_group_wires {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set plans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_group_* [$inst getName]]} continue
    set input [input_iterm $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set length [distance_um [$driver getInst] $inst]
    if {$length <= $::env(ECO_GROUP_WIRE)} continue
    lassign [[$driver getInst] getLocation] dx dy
    lassign [$inst getLocation] rx ry
    set point [split_point $dx $dy $rx $ry]
    if {![llength $point]} {
      utl::warn FLW 998 [format "ECO: no place for a repeater between %s and %s (%.1f um)." \
        [[$driver getInst] getName] [$inst getName] $length]
      continue
    }
    lappend plans [list $inst $point $length]
  }
  return $plans
}

proc repeat_group_wire {inst point index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [input_iterm $inst]
  set tap_net [$input getNet]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_GROUP_REPEATER)] eco_group_$index]
  lassign $point x y
  $repeater setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco_group_net_$index]
  $net setSigType CLOCK
  foreach pin [$repeater getITerms] {
    if {[$pin isInputSignal]} { $pin connect $tap_net }
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  $input disconnect
  $input connect $net
  lappend ::eco_net_names [$tap_net getName]
}

# LATE REGISTER GROUPS
# The tree stage balances the register groups on estimated wires, and
# routed they spread out again: in the trial of the views at 79a2433 the
# group means lay from 25 ps before to 37 ps after the clk registers' mean
# at SS once the clock stage's other edits were in, and the latest, the
# result unit's entry groups, set the longest clock tree path of the top's
# views at every corner. A delay buffer that the tree stage put above a
# group (group_delay_*, gate_delay_*) is taken out, latest registers first,
# where some register below it arrives more than ECO_GROUP_LATE ps after the
# mean and none below it would then arrive more than that before it.
# Registers behind a far group's new buffer are left out, since that buffer
# moves them.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc late_group_delays {clock far_groups} {
  set skipped {}
  foreach entry $far_groups {
    foreach sink [lindex $entry 1] { dict set skipped [[[lindex $sink 0] getInst] getName] 1 }
  }
  set mean [register_mean $clock]
  set offsets {}
  set below {}
  set delays {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![is_register_master [$inst getMaster]] || [dict exists $skipped [$inst getName]]} continue
    set register [$inst getName]
    dict set offsets $register [expr {[get_property $pin arrival_max_rise] - $mean}]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[regexp {^(group|gate)_delay_} [$cell getName]]} {
        dict lappend below [$cell getName] $register
        if {![dict exists $delays [$cell getName]]} {
          set input [clock_input $cell]
          set in_arrival [get_property [get_pins [$cell getName]/[[$input getMTerm] getName]] arrival_max_rise]
          dict set delays [$cell getName] [expr {[output_arrival $cell] - $in_arrival}]
        }
      }
      set input [clock_input $cell]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set bound $::env(ECO_GROUP_LATE)
  set plans {}
  while {1} {
    set best ""
    set best_late $bound
    dict for {name registers} $below {
      set late [tcl::mathfunc::max {*}[lmap register $registers { dict get $offsets $register }]]
      set early [tcl::mathfunc::min {*}[lmap register $registers { dict get $offsets $register }]]
      if {$late > $best_late && $early - [dict get $delays $name] >= -$bound} {
        set best $name
        set best_late $late
      }
    }
    if {$best eq ""} break
    set delay [dict get $delays $best]
    foreach register [dict get $below $best] {
      dict set offsets $register [expr {[dict get $offsets $register] - $delay}]
    }
    lappend plans [list [[ord::get_db_block] findInst $best] $delay $best_late [llength [dict get $below $best]]]
    dict unset below $best
  }
  return $plans
}

# STAGES
# ECO_STAGE = clock edits the clock tree alone: far register groups, weak
# clock gates and late port-register leaves. Its new wires are extracted
# before any timing repair, since a first version that repaired hold in the
# same session timed three moved leaves 60 ps early, without their wires,
# and added 1,163 hold buffers for them (preview on run final).
# ECO_STAGE = timing swaps cells on setup misses, repairs slew and hold, and
# takes spare hold buffers off setup misses. Only the cells that a stage
# adds or resizes may move: every other cell is locked while they are
# legalised, and the nets whose pins changed are routed again.
set stage $::env(ECO_STAGE)
set ::eco_net_names {}
read_slew_limits
if {$stage eq "clock"} {
  set far_groups [far_clock_groups]
  utl::info FLW 965 "ECO: [llength $far_groups] groups of registers lie beyond $::env(ECO_LEAF_REACH) um of their clock leaf buffer."
  set weak_gates [weak_clock_gates]
  utl::info FLW 975 [format "ECO: %d clock gates over the slew bound of %.1f ps." [llength $weak_gates] \
    [expr {$::slew_limit_default * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]]
  set leaf_plans [late_port_leaves]
  utl::info FLW 976 "ECO: [llength $leaf_plans] clock leaves to be driven from higher up."
  set tap_plans [late_macro_taps]
  utl::info FLW 982 "ECO: [llength $tap_plans] tap delay buffers to be removed."
  read_macro_boxes
  set group_plans [long_group_wires]
  utl::info FLW 999 "ECO: [llength $group_plans] group roots farther than $::env(ECO_GROUP_WIRE) um from their driver."
  set late_plans [late_group_delays $::env(CTS_TRUNK_CLOCK) $far_groups]
  utl::info FLW 905 "ECO: [llength $late_plans] group delay buffers to be removed."
  set act [expr {[llength $far_groups] || [llength $weak_gates] || [llength $leaf_plans] || [llength $tap_plans]
    || [llength $group_plans] || [llength $late_plans]}]
} elseif {$stage eq "timing"} {
  # The clock stage's results on its extracted wires, for the log only.
  late_port_leaves
  late_macro_taps
  set swaps [llength [swap_failing_paths "before the branch"]]
  utl::info FLW 958 "ECO: $swaps cells swapped to the fastest flavour."
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  set slew_misses [sta::max_slew_violation_count]
  utl::info FLW 964 "ECO: $slew_misses pins over their slew limit."
  lassign [router_violations $::env(REPORTS_DIR)/6_eco_drc.rpt] violations violation_nets
  utl::info FLW 986 "ECO: the last detailed route left $violations violations on [llength $violation_nets] signal nets."
  set ::eco_net_names $violation_nets
  set access $::env(REPORTS_DIR)/6_eco_access.txt
  if {[file exists $access]} {
    set channel [open $access]
    set access_nets [lsort -unique [split [string trim [read $channel]]]]
    close $channel
    utl::info FLW 993 "ECO: [llength $access_nets] nets that had a pin without access point are routed again: $access_nets"
    lappend ::eco_net_names {*}$access_nets
  }
  set split_plans [long_wire_plans]
  utl::info FLW 989 "ECO: [llength $split_plans] long wires to be split."
  set act [expr {[sta::worst_slack_cmd min] < 0.0 || [sta::worst_slack_cmd max] < 0.0 || $slew_misses > 0
    || $violations > 0 || [llength $split_plans]}]
} else {
  utl::error FLW 980 "ECO_STAGE is $stage, not clock or timing."
}
if {$act} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  remove_fillers
  if {$stage eq "clock"} {
    set index 0
    foreach entry $far_groups {
      lassign $entry net group
      split_clock_group $net $group [incr index]
    }
    utl::info FLW 966 "ECO: $index clock buffers added at far register groups."
    set index 0
    foreach plan $group_plans {
      lassign $plan inst point length
      repeat_group_wire $inst $point [incr index]
      utl::info FLW 904 [format "ECO: repeater eco_group_%d at (%.1f, %.1f) um before %s, %.1f um from its driver." \
        $index {*}$point [$inst getName] $length]
    }
    foreach entry $weak_gates {
      lassign $entry inst slew
      lassign [size_up_gate $inst] master new_slew
      utl::info FLW 977 [format "ECO: clock gate %s from %.1f ps of slew to %.1f ps as %s." \
        [$inst getName] $slew $new_slew $master]
    }
    foreach plan $leaf_plans {
      lassign $plan leaf_buffer new_net predicted worst
      foreach net [drive_leaf_from $leaf_buffer $new_net] { lappend ::eco_net_names [$net getName] }
      utl::info FLW 978 [format "ECO: %s now hangs on %s; its latest port register is predicted at %+.1f ps from the mean (was %+.1f)." \
        [$leaf_buffer getName] [$new_net getName] $predicted $worst]
    }
    foreach plan $tap_plans {
      lassign $plan buffer delay pin_name late
      set name [$buffer getName]
      set kept_net [bypass_buffer $buffer]
      if {$kept_net eq ""} { utl::error FLW 983 "ECO: the tap delay buffer $name drives or follows a port." }
      lappend ::eco_net_names $kept_net
      utl::info FLW 984 [format "ECO: %s removed (%.1f ps) from the clock of %s, which arrived %+.1f ps from the median of its like." \
        $name $delay $pin_name $late]
    }
    foreach plan $late_plans {
      lassign $plan buffer delay late count
      set name [$buffer getName]
      set kept_net [bypass_buffer $buffer]
      if {$kept_net eq ""} { utl::error FLW 906 "ECO: the group delay buffer $name drives a port." }
      lappend ::eco_net_names $kept_net
      utl::info FLW 907 [format "ECO: %s removed (%.1f ps) above %d registers, the latest %+.1f ps from the mean." \
        $name $delay $count $late]
    }
  } else {
    set splits [split_long_wires $split_plans]
    utl::info FLW 992 "ECO: $splits long wires split."
    # Slew on the extracted wires: the flow repaired it on its global
    # route, so a few long nets end over the limit once routed.
    if {$slew_misses > 0} {
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
      -max_buffer_percent 5 -verbose

    # Endpoints that the repair leaves (RSZ-0064) get delay buffers of their
    # own at the endpoint pin, one a round, while the endpoint keeps its
    # setup margin.
    set delays 0
    for {set round 0} {$round < 8} {incr round} {
      set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN)]
      set names {}
      foreach end $ends {
        lappend names [get_full_name [[$end vertex] pin]]
      }
      set inserted 0
      foreach name $names {
        set pin [sta::find_pin $name]
        if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) + 15} continue
        insert_buffer -load_pins [list $pin] -buffer_cell $::env(ECO_HOLD_BUFFER) \
          -buffer_name [fresh_name eco_hold]
        incr delays
        incr inserted
      }
      if {!$inserted} break
      utl::info FLW 963 [format "ECO hold round %d: %d delay buffers at endpoints, worst hold %.1f ps." \
        $round $inserted [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }

    set unbuffered [remove_spare_hold_buffers]
    utl::info FLW 979 "ECO: [llength $unbuffered] hold buffers removed from setup misses."
    # Setup again: a swap of a cell that was there before keeps its
    # footprint, so the cell stays locked and its wires are kept.
    foreach name [swap_failing_paths "after the branch"] {
      if {![dict exists $before $name]} continue
      set inst [$block findInst $name]
      lassign [dict get $before $name] old_master old_location
      if {[regsub {_ASAP7_75t_(R|L|SL)$} $old_master {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
          && $old_location eq [$inst getLocation]} {
        dict set before $name [list [[$inst getMaster] getName] $old_location]
      }
    }
    set unbuffer_plans [local_setup_buffers]
    foreach plan $unbuffer_plans {
      lassign $plan name delay room
      set kept_net [bypass_buffer [$block findInst $name]]
      if {$kept_net eq ""} continue
      lappend ::eco_net_names $kept_net
      utl::info FLW 994 [format "ECO: %s taken off a setup miss (%.1f ps of delay, %.1f ps of hold room)." $name $delay $room]
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Nets whose pins changed with no cell added or moved: leaf buffers moved
  # up the tree and hold buffers removed.
  foreach name $::eco_net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 950 "ECO: $added cells added, [dict size $touched] nets rerouted."
  # ECO_PREVIEW = 1 stops here, before detailed routing, and writes no
  # database.
  if {[info exists ::env(ECO_PREVIEW)] && $::env(ECO_PREVIEW)} {
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
    if {$stage eq "clock"} { late_port_leaves }
    utl::info FLW 967 "ECO preview: [sta::max_slew_violation_count] slew misses; no database written."
    exit
  }
  global_route -end_incremental
  # The router can stop with DRT-1231 on a pin that it finds no access
  # point for, on a net that was not touched (round 2 on run final, and
  # every round since: u_result_unit.g_entry[0].packet[247]/D). The wires
  # of that pin's net are destroyed too and the router runs again, and the
  # net is written to 6_eco_access.txt, whose nets the next round routes
  # again from the start.
  # Violations that the router leaves are left to the next round, whose
  # incremental global route takes their nets again: a second detailed
  # route of the same guides, with only their wires destroyed, left all 275
  # of the first split trial's round 1 in place, after 25 minutes.
  # The router reads the kept wires without their TAPER marks, so it holds
  # the doubled spacing of a clock net's nondefault rule against the via and
  # stub at each pin of the net, which sit as close to the rails as the
  # default rule allows (1,116 of the 1,143 markers of run final_eco). The
  # rule is taken off the nets that keep their wires for each attempt and
  # given back after, so only the nets without wires route under it.
  for {set attempt 1} {1} {incr attempt} {
    set ruled {}
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
      }
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
    set log [utl::teeStringEnd]
    foreach {net rule} $ruled {
      $net setNonDefaultRule $rule
    }
    if {!$failed} {
      lassign [router_violations $::env(REPORTS_DIR)/6_eco_drc.rpt] violations violation_nets
      if {$violations} {
        utl::info FLW 988 "ECO: $violations router violations left on [llength $violation_nets] signal nets, for the next round."
      }
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt >= 4} {
      utl::error FLW 969 "ECO: detailed routing stopped on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { utl::error FLW 970 "ECO: no instance for the pin $pin." }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      set channel [open $::env(REPORTS_DIR)/6_eco_access.txt a]
      puts $channel [$net getName]
      close $channel
      utl::info FLW 968 "ECO: $pin has no access point (attempt $attempt); the wires of [$net getName] are destroyed."
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  utl::info FLW 953 "ECO $stage stage: nothing to repair, so no cell is added and no net is routed again."
}
# UNROUTED NETS
# An earlier version swapped cells through repair_timing inside an
# incremental global route, which lost the wires of the nets on the swapped
# cells (19 nets on tile run main3). A signal net with two or more pins and
# no wire still stops the stage.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 956 "[llength $unrouted] nets have no wire after the ECO: [lrange $unrouted 0 9]"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
