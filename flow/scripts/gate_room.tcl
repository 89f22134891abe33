# Room for useful skew at the result FIFO's entry gates, on a routed top run:
#   make top-step TOP_VARIANT=final_eco STEP="run RUN_SCRIPT=$PWD/flow/scripts/gate_room.tcl RUN_LOG_NAME_STEM=gate_room"
# A later clock at a gate's CLK also delays its GCLK, and with it the entry's
# 512 packet registers. For each gate and corner this prints the slack at
# the gate's ENA, of the paths launched by those registers (a later clock
# costs them setup and gives them hold) and of the paths that they capture
# (a later clock gives them setup and costs them hold). Nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }

proc worst {args} {
  set path [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $path]} { utl::error FLW 1001 "gate_room: no path for $args" }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

foreach g {0 1} {
  set gate u_result_unit.g_entry\[$g\].u_entry_gate.gate
  set prefix "u_result_unit.g_entry\[$g\].packet"
  set regs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix [string map {\\ {}} $name]] == 0} { lappend regs [get_cells $name] }
  }
  if {![llength $regs]} { utl::error FLW 1002 "gate_room: no register of entry $g" }
  puts "GATE $g registers [llength $regs]"
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      lassign [worst -to [get_pins $gate/ENA] -path_delay $delay -corner $corner] s_ena
      lassign [worst -from $regs -path_delay $delay -corner $corner] s_out e_out
      lassign [worst -to $regs -path_delay $delay -corner $corner] s_in e_in
      puts [format "  %s %s ENA %.1f | from regs %.1f (%s) | to regs %.1f (%s)" $corner $kind $s_ena $s_out $e_out $s_in $e_in]
    }
  }
}
