source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The run's own extraction. extract_parasitics would drop the wires' patches
# from the database that is written here, so it is not called.
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# SETUP
# Setup is repaired by swapping threshold voltage alone. The flavours share
# their layout, so the routing stays as it is.
# The global router must be loaded to follow a change of master, but it is
# not closed here, since closing it would rip the detailed wires of every net
# that a swapped cell touches (19 opens in a trial on the tile).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# HOLD
# Only a hold miss brings new cells. Only they and resized cells may move:
# every other cell is locked while they are legalised, and the nets whose
# pins changed are routed again.
set block [ord::get_db_block]
if {[sta::worst_slack_cmd min] < 0.0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent 5 -verbose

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
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  utl::info FLW 953 "ECO: hold is met, so no cell is added and no net is routed again."
}
# UNROUTED NETS
# A swap loses the wires of the nets on the swapped cell, so a signal net
# with two or more pins and no wire stops the stage.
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
