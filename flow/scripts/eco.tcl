source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# The flow's stages each bar these cells; without this, slew repair chose
# HB1xp67 for a 28 fF load (652 ps of slew) in a trial on run final.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The run's own extraction. extract_parasitics would drop the wires' patches
# from the database that is written here, so it is not called, and no
# estimate replaces it: the nets that the ECO makes or changes are timed
# without their new wires until the final report extracts them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# SETUP
# Setup is repaired by swapping the threshold voltage of the cells on the
# failing paths to the fastest flavour. The flavours share their layout and
# pins, so dbInst swapMaster keeps every wire, and no net is routed again.
# No global router is loaded while this runs.
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

set margin $::env(ECO_SETUP_MARGIN)
set swaps 0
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
    incr swapped
  }
  incr swaps $swapped
  utl::info FLW 957 [format "ECO setup round %d: %d paths within the margin, %d cells swapped, worst setup %.1f ps." \
    $round [llength $ends] $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$swapped} break
}
utl::info FLW 958 "ECO: $swaps cells swapped to the fastest flavour."
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# HOLD
# Only a hold or slew miss, or a far register group, brings new cells. Only they and resized cells may move:
# every other cell is locked while they are legalised, and the nets whose
# pins changed are routed again.
set block [ord::get_db_block]

# LONG CLOCK LEAVES
# The tree builder left a few leaves whose registers lie 60 to 100 um apart,
# and their far clock pins see up to 190 ps of slew at TT on the routed
# wires (run final). Registers more than ECO_LEAF_REACH um from their leaf
# buffer are gathered in groups of at most that diameter, and each group
# gets a clock buffer of its own at its centre, driven from the same leaf.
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
    if {[$pin isInputSignal]} { $pin connect $net }
    if {[$pin isOutputSignal]} { $pin connect $leaf }
  }
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
}

set far_groups [far_clock_groups]
utl::info FLW 965 "ECO: [llength $far_groups] groups of registers lie beyond $::env(ECO_LEAF_REACH) um of their clock leaf buffer."
set slew_misses [sta::max_slew_violation_count]
utl::info FLW 964 "ECO: $slew_misses pins over their slew limit."
if {[sta::worst_slack_cmd min] < 0.0 || $slew_misses > 0 || [llength $far_groups]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  remove_fillers
  set index 0
  foreach entry $far_groups {
    lassign $entry net group
    split_clock_group $net $group [incr index]
  }
  if {$index} {
    utl::info FLW 966 [format "ECO: %d clock buffers added at far register groups, worst setup %.1f ps, worst hold %.1f ps." \
      $index [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  # Slew on the extracted wires: the flow repaired it on its global route,
  # so a few long nets end over the limit once routed.
  if {$slew_misses > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent 5 -verbose

  # Endpoints that the repair leaves (RSZ-0064) get delay buffers of their
  # own at the endpoint pin, one a round, while the endpoint keeps its setup
  # margin.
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
        -buffer_name eco_hold_[incr delays]
      incr inserted
    }
    if {!$inserted} break
    utl::info FLW 963 [format "ECO hold round %d: %d delay buffers at endpoints, worst hold %.1f ps." \
      $round $inserted [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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
    utl::info FLW 967 "ECO preview: [sta::max_slew_violation_count] slew misses; no database written."
    exit
  }
  global_route -end_incremental
  # The router can stop with DRT-1231 on a pin that it finds no access
  # point for, on a net that was not touched (round 2 on run final:
  # u_result_unit.g_entry[0].packet[247]/D). The wires of that pin's net
  # are destroyed too and the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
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
      utl::info FLW 968 "ECO: $pin has no access point (attempt $attempt); the wires of [$net getName] are destroyed."
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  utl::info FLW 953 "ECO: hold and slew are met and no register lies far from its clock leaf, so no cell is added and no net is routed again."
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
