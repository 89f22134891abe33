source /opt/signoff/sdc.tcl
set trunk [expr {[info exists ::env(CTS_TRUNK)] && $::env(CTS_TRUNK)}]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# LEAF BUFFERS
# The builder puts a leaf buffer at a branch point of its group's tree, up to
# 41 um from its registers (run cts1). A leaf buffer with a register farther
# than half of CTS_LEAF_SPAN moves to its registers' centroid, ahead of the
# balance, and is legalised with the repair.
proc relocate_leaves {} {
  set macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach_limit [expr {$::env(CTS_LEAF_SPAN) / 2.0 * $dbu}]
  foreach inst [[ord::get_db_block] getInsts] {
    # A group root that drives its registers itself, with no tree below it,
    # is a leaf too: in the first clean build of 259044a a one-register
    # group of a result gate clone stood 47.2 um from its register.
    if {![string match clkbuf_* [$inst getName]] && ![string match clock_group_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
        set xs {}
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    lassign [$inst getLocation] buffer_x buffer_y
    set reach 0
    foreach x $xs y $ys {
      set reach [expr {max($reach, abs($x - $buffer_x), abs($y - $buffer_y))}]
    }
    if {$reach <= $reach_limit} continue
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set covered 0
    foreach box $macro_boxes {
      lassign $box low_x low_y high_x high_y
      if {$centre_x >= $low_x && $centre_x <= $high_x && $centre_y >= $low_y && $centre_y <= $high_y} {
        set covered 1
      }
    }
    if {$covered} continue
    utl::info FLW 948 [format "Leaf buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um." [$inst getName] \
      [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}] \
      [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
    $inst setLocation $centre_x $centre_y
    incr moved
  }
  utl::info FLW 947 "$moved leaf buffers moved to the centroid of their registers."
  return $moved
}
if {[info exists ::env(CTS_LEAF_SPAN)]} {
  relocate_leaves
}

# MACRO CLOCKS
# Each detached SRAM pin goes back on its own net, a clock gate's output. A
# hardened block's pin, and a gate that drives only an SRAM, are tapped off
# the tree below. Each tap names the pin that is timed and how far ahead of
# the registers' mean it must arrive.
proc insertion_delay {master} {
  foreach library $::env(SLOW_LIB_FILES) {
    if {[string match *.gz $library]} continue
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp [format {cell *\("?%s"?\)} $master] $text]} continue
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp [format {timing_type *: *%s;\s*cell_rise\(scalar\) *\{\s*values\("([0-9.eE+-]+)"\)} $kind] $text -> value]} {
        utl::error FLW 945 "No $kind for $master in $library."
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  utl::error FLW 946 "No slow Liberty view holds $master."
}

set taps {}
foreach detached $::detached_clock_pins {
  lassign $detached iterm net
  set master [[[$iterm getInst] getMaster] getName]
  if {[info exists ::env(CTS_TAPPED_MACROS)] && $master in $::env(CTS_TAPPED_MACROS)} {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend taps [list $iterm $net $pin_name [insertion_delay $master]]
  } else {
    $iterm connect $net
  }
}
foreach detached $::detached_gate_pins {
  lassign $detached iterm net measured
  lappend taps [list $iterm $net $measured 0.0]
}
estimate_parasitics -placement

# ARRIVALS
proc clock_of_net {net} {
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] eq $net} { return [get_name $candidate] }
    }
  }
  utl::error FLW 944 "No clock port drives [$net getName]."
}

proc pin_arrivals {pin_names clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin_name $pin_names {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock slow]} {
      utl::error FLW 947 "No slow arrival of $clock at $pin_name."
    }
    lappend times [sta::time_sta_ui [dict get $found $clock slow]]
  }
  return $times
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The registers and clock gates that a net reaches through buffers, as pin names.
proc clock_loads {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[string match BUFx* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[regexp {DFF|SDF} $master]} {
        lappend registers $pin_name
      }
    }
  }
  return [list $registers $gates]
}

# GATED BRANCHES
# The builder puts the clock gates on its macro tree and balances them against
# the free registers coarsely: the gates' register groups arrived from 434 to
# 536 ps at SS in run t1. Each group that arrives early gets delay buffers
# ahead of its gate's clock pin, and the free registers at the root of their
# own tree, until every group's mean is within CLOCK_BALANCE_TOLERANCE of the
# latest.
proc delay_until {pins clock target insert} {
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set mean [mean_of [pin_arrivals $pins $clock]]
  set stage 30.0
  set count 0
  while {$target - $mean > max($tolerance, $stage / 2) && $count < 20} {
    {*}$insert $count
    incr count
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_of [pin_arrivals $pins $clock]]
    set stage [expr {max(1.0, $mean - $previous)}]
  }
  return [list $count $mean]
}

proc delay_gate {gate index} {
  insert_buffer -load_pins [list [get_pins [$gate getName]/CLK]] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
    -buffer_name gate_delay_[incr ::gate_delays]
}

proc delay_net {net_name index} {
  insert_buffer -net $net_name -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
    -buffer_name ${net_name}_delay_[incr ::gate_delays]
}

set ::gate_delays 0
if {!$trunk && [info exists ::env(CTS_BALANCE_GATES)] && $::env(CTS_BALANCE_GATES)} {
  foreach clock_name $::env(CTS_BALANCE_GATES_CLOCKS) {
    set root [[[ord::get_db_block] findBTerm $clock_name] getNet]
    lassign [clock_loads $root] free gates
    set register_root [[ord::get_db_block] findNet ${clock_name}_regs]
    if {$register_root eq "NULL"} {
      utl::error FLW 951 "The tree of $clock_name has no register root ${clock_name}_regs."
    }
    set groups [list [list free $free [list delay_net ${clock_name}_regs]]]
    foreach gate $gates {
      set registers [lindex [clock_loads [[$gate findITerm GCLK] getNet]] 0]
      if {![llength $registers]} continue
      lappend groups [list [$gate getName] $registers [list delay_gate $gate]]
    }
    set target -1e30
    foreach group $groups {
      set target [expr {max($target, [mean_of [pin_arrivals [lindex $group 1] $clock_name]])}]
    }
    foreach group $groups {
      lassign $group name pins insert
      lassign [delay_until $pins $clock_name $target $insert] count mean
      if {$count} {
        utl::info FLW 952 [format "%s: %d delay buffers, %d registers now at %.1f ps against %.1f ps." \
          $name $count [llength $pins] $mean $target]
      }
    }
  }
}

# TAPS
# Each pin is driven by a buffer of its own from the tree net whose arrival
# best fits its target less the delay of that buffer and its wire, with
# distance weighed at 0.5 ps per micron. That delay is taken as 20 ps at
# first and then as measured, and the tap is chosen again while the pin is
# late. Delay buffers follow while they bring it nearer.
proc tree_drivers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]] || [regexp {^(clock_tap|gate_delay|tap_delay)} [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list $inst $output]
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# The tree's arrivals are measured once for each clock, since a tap moves
# them by a picosecond or two. A net below the pin being tapped is never a
# candidate.
proc tap_pin {iterm net measured target excluded} {
  global tree_arrivals
  set clock [clock_of_net $net]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {![info exists tree_arrivals($clock)]} {
    set tree_arrivals($clock) {}
    foreach driver [tree_drivers $net] {
      lassign $driver buffer output
      set arrival [lindex [pin_arrivals [list "[$buffer getName]/[[$output getMTerm] getName]"] $clock] 0]
      lappend tree_arrivals($clock) [list $buffer [$output getNet] $arrival]
    }
  }
  set candidates {}
  foreach entry $tree_arrivals($clock) {
    lassign $entry buffer candidate_net arrival
    if {$candidate_net in $excluded} continue
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend candidates [list $candidate_net $arrival $distance]
  }
  if {![llength $candidates]} {
    utl::error FLW 948 "No tree buffer drives $clock."
  }

  set index [incr ::tap_count]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set buffer [odb::dbInst_create [ord::get_db_block] $master clock_tap_$index]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create [ord::get_db_block] clock_tap_net_$index]
  $tap_net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} { set tap_input $buffer_pin }
    if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $tap_net }
  }
  $iterm connect $tap_net

  set extra 20.0
  set tried {}
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
      lassign $candidate candidate_net arrival distance
      if {$candidate_net in $tried} continue
      set cost [expr {abs($target - $arrival - $extra) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate_net
        set best_arrival $arrival
      }
    }
    if {$best eq ""} break
    lappend tried $best
    $tap_input disconnect
    $tap_input connect $best
    estimate_parasitics -placement
    set arrival [mean_of [pin_arrivals $measured $clock]]
    set extra [expr {$arrival - $best_arrival}]
    if {$arrival <= $target + $::env(CLOCK_BALANCE_TOLERANCE)} break
  }

  set tapped_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [delay_until $measured $clock $target \
    [list apply {{pin index} {
      insert_buffer -load_pins [list [get_pins $pin]] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
        -buffer_name tap_delay_[incr ::gate_delays]
    }} $tapped_pin]] delays arrival
  return [list [$best getName] $delays $arrival]
}

# OUTLYING LEAVES
# A leaf of the free registers' tree whose registers arrive more than
# CTS_LEAF_LIMIT after the registers' mean is tapped again like a tile (run
# t1 had a leaf of seven reset and FIFO registers 120 ps late, behind a long
# wire to the west edge). One that arrives as early gets delay buffers.
set ::tap_count 0
if {!$trunk && [info exists ::env(CTS_LEAF_LIMIT)]} {
  foreach clock_name $::env(CTS_BALANCE_GATES_CLOCKS) {
    set root [[[ord::get_db_block] findBTerm $clock_name] getNet]
    set mean [mean_clock_arrival $clock_name slow]
    foreach driver [tree_drivers $root] {
      lassign $driver buffer output
      set leaf [$output getNet]
      set registers {}
      set others 0
      foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {DFF|SDF} [[$inst getMaster] getName]]} {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
          incr others
        }
      }
      if {![llength $registers] || $others} continue
      set leaf_mean [mean_of [pin_arrivals $registers $clock_name]]
      set input [$buffer findITerm A]
      if {$leaf_mean > $mean + $::env(CTS_LEAF_LIMIT)} {
        set parent [$input getNet]
        $input disconnect
        lassign [tap_pin $input $root $registers $mean [list $leaf $parent]] tap delays arrival
        utl::info FLW 954 [format "%s: %d registers at %.1f ps against %.1f ps, tapped at %s, %d delay buffers, now %.1f ps." \
          [$leaf getName] [llength $registers] $leaf_mean $mean $tap $delays $arrival]
      } elseif {$leaf_mean < $mean - $::env(CTS_LEAF_LIMIT)} {
        lassign [delay_until $registers $clock_name $mean [list apply {{pin index} {
          insert_buffer -load_pins [list [get_pins $pin]] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
            -buffer_name leaf_delay_[incr ::gate_delays]
        }} "[$buffer getName]/A"]] delays arrival
        utl::info FLW 955 [format "%s: %d registers at %.1f ps against %.1f ps, %d delay buffers, now %.1f ps." \
          [$leaf getName] [llength $registers] $leaf_mean $mean $delays $arrival]
      }
    }
  }
}

# TRUNK
if {$trunk} {
  source [file join [file dirname $::env(PRE_CTS_TCL)] clock_balance.tcl]
}

# Macro pins and gates
# The registers' mean is taken once for each clock, before the first tap.
foreach tap $taps {
  lassign $tap iterm net measured offset
  set clock [clock_of_net $net]
  if {![info exists register_mean($clock)]} {
    set register_mean($clock) [mean_clock_arrival $clock slow]
  }
  set target [expr {$register_mean($clock) - $offset}]
  lassign [tap_pin $iterm $net [list $measured] $target {}] tap delays arrival
  utl::info FLW 949 [format "%s: target %.1f ps, tapped at %s, %d delay buffers, arrival %.1f ps." \
    $measured $target $tap $delays $arrival]
}

# CLOCK BALANCE
# CLOCK_BALANCE names a clock and the clock it must follow. Buffers go in at
# the clock's port until its registers' mean arrival at the slow corner is
# within CLOCK_BALANCE_TOLERANCE of the other's, so paths between the two
# domains see no skew from the trees.
if {[info exists ::env(CLOCK_BALANCE)]} {
  lassign $::env(CLOCK_BALANCE) follower leader
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set root [[[ord::get_db_block] findBTerm $follower] getNet]
  set lag [expr {[mean_clock_arrival $leader slow] - [mean_clock_arrival $follower slow]}]
  utl::info FLW 941 [format "%s arrives %.1f ps ahead of %s after the tree." $follower $lag $leader]
  set inserted 0
  set stage 0.0
  # Half the buffers that the last stage's delay asks for go in at a time:
  # the first buffer takes over the port's long net and reads faster than
  # those behind it (11 against 17 ps with BUFx2_ASAP7_75t_L in trial ctsA,
  # whose single step of 25 buffers left aclk 158 ps behind clk).
  while {$lag > $tolerance && ($stage == 0 || $lag > $stage / 2) && $inserted < 80} {
    set count [expr {$stage > 0 ? max(1, int(0.5 * $lag / $stage)) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
        -buffer_name ${follower}_balance_$inserted
      incr inserted
    }
    estimate_parasitics -placement
    set remaining [expr {[mean_clock_arrival $leader slow] - [mean_clock_arrival $follower slow]}]
    set stage [expr {($lag - $remaining) / $count}]
    set lag $remaining
  }
  utl::info FLW 942 [format "%d buffers on %s, now %.1f ps ahead of %s." $inserted $follower $lag $leader]
}

# SCAN ORDER
if {[info exists ::env(SCAN_REORDER_BY_LEAF)] && $::env(SCAN_REORDER_BY_LEAF)} {
  source $::env(PROJECT_DIR)/flow/scripts/scan_chains.tcl
  reorder_by_leaf $::env(RESULTS_DIR)/scan_chains.tsv
}

# REPAIR
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
source $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Leaves once more, since the repair's legalisation can leave a leaf driver
# far from its registers: in the first clean build of 259044a a group root
# that drove one register directly stood 47.2 um from it after the repair,
# where the first pass had found none to move.
if {[info exists ::env(CTS_LEAF_SPAN)] && [relocate_leaves]} {
  detailed_placement
  check_placement -verbose
}

# TREE
# Arrival at the registers, clock gates and macros left out.
estimate_parasitics -placement
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  foreach corner [dict keys $means] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    utl::info FLW 943 [format "%s at %s: register arrival mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps." \
      $name $corner [sta::time_sta_ui [dict get $means $corner]] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] \
      [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
  }
}
report_clock_skew -setup
report_clock_skew -hold

# LEAF CHECK
# Every net that drives register clock pins (macros left out) must keep its
# registers within CTS_LEAF_SPAN um of its driver, in both directions, and
# their slew at the slow corner under CTS_LEAF_SLEW ps, or the stage stops.
# The slow corner's slew is never under the typical one's, where the
# specification bounds it.
if {[info exists ::env(CTS_LEAF_SPAN)]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaf_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend leaf_pins [$net getName] [list $iterm [get_property $pin slew_max]]
  }
  set over 0
  set worst_span 0.0
  set worst_slew 0.0
  dict for {net_name entries} $leaf_pins {
    set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set span 0.0
    set slew 0.0
    foreach entry $entries {
      lassign $entry iterm pin_slew
      lassign [$iterm getAvgXY] found x y
      set span [expr {max($span, abs($x - $driver_x) / double($dbu), abs($y - $driver_y) / double($dbu))}]
      set slew [expr {max($slew, $pin_slew)}]
    }
    set worst_span [expr {max($worst_span, $span)}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$span > $::env(CTS_LEAF_SPAN) || $slew > $::env(CTS_LEAF_SLEW)} {
      incr over
      utl::warn FLW 944 [format "Leaf %s (%s at %.1f, %.1f um, %d registers) reaches %.1f um with %.1f ps of slew at SS." \
        $net_name [[$driver getInst] getName] [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] \
        [llength $entries] $span $slew]
    }
  }
  utl::info FLW 945 [format "%d clock leaves, farthest register %.1f um from its driver, worst slew %.1f ps at SS." \
    [dict size $leaf_pins] $worst_span $worst_slew]
  if {$over} {
    utl::error FLW 946 "$over clock leaves over $::env(CTS_LEAF_SPAN) um or $::env(CTS_LEAF_SLEW) ps."
  }
}
