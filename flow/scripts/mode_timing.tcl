# Setup and hold slack of a routed run in one of sign-off's modes, at every
# corner of the flow, for the recovery report: run once on the run before
# leakage recovery (MODE_TIMING_STATE before) and once on the recovered copy
# (after), which then adds both to 6_recover.rpt. The database and its
# extraction are read as flow/scripts/recover_leakage.tcl reads them.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set mode $::env(MODE_TIMING_MODE)
set state $::env(MODE_TIMING_STATE)
if {$state ni {before after}} {
  utl::error FLW 1112 "MODE_TIMING_STATE is before or after, not $state."
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
# Shift mode holds scan_en at 1, and the timer passes no clock edge through
# an ICG whose SE is held at 1, which would leave the registers behind the
# clock gates untimed. scan_en is left free instead, so that every shift
# path is timed along with the functional ones (as in scripts/flat_timing.tcl).
if {$mode eq "shift"} {
  set enables [get_ports -quiet scan_en]
  if {![llength $enables]} {
    utl::error FLW 1113 "Shift mode: no scan_en port to leave free."
  }
  unset_case_analysis $enables
}
set_propagated_clock [all_clocks]

set rows {}
foreach scene [sta::scenes] {
  foreach side {max min} {
    set worst [sta::worst_slack_scene $scene $side]
    if {$worst > 1e20} {
      utl::error FLW 1114 "No [dict get {max setup min hold} $side] path at $scene in $mode mode."
    }
    lappend rows [list "[dict get {max setup min hold} $side] $scene" \
      [format %.1f [sta::time_sta_ui $worst]] \
      [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]]
  }
}
set table $::env(MODE_TIMING_DIR)/6_recover_${mode}_$state.txt
set channel [open $table w]
foreach row $rows { puts $channel [join $row "\t"] }
close $channel
puts "Mode timing ($mode, $state): [join $rows {; }]"

if {$state eq "after"} {
  set channel [open $::env(MODE_TIMING_DIR)/6_recover_${mode}_before.txt]
  set before [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $before] != [llength $rows]} {
    utl::error FLW 1115 "The $mode timing before recovery has [llength $before] rows, after [llength $rows]."
  }
  set report [open $::env(REPORTS_DIR)/6_recover.rpt a]
  puts $report ""
  puts $report "TIMING IN [string toupper $mode] MODE (ps[expr {$mode eq {shift} ? {, scan_en left free} : {}}])"
  puts $report "                   before                  after"
  puts $report "                   WNS       TNS           WNS       TNS"
  foreach line $before row $rows {
    lassign [split $line \t] name wns tns
    if {$name ne [lindex $row 0]} {
      utl::error FLW 1115 "Rows differ before and after recovery: $name, [lindex $row 0]."
    }
    puts $report [format "%-18s %8.1f  %8.1f      %8.1f  %8.1f" $name $wns $tns [lindex $row 1] [lindex $row 2]]
  }
  close $report
}
