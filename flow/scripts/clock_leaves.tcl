# Clock leaves of a stage, for reading the spread of a tree: one line for
# each net that drives register clock pins, with its driver, the gate above
# it (or "free"), its register count and their arrival at the slow corner
# (mean, min and max, in ps). Run through the flow's 'run' target with
# LEAVES_SOURCE (a stage, such as 4_cts) and LEAVES_OUT (a TSV file).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LEAVES_SOURCE).odb $::env(LEAVES_SOURCE).sdc
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
# As for the tree itself (flow/scripts/pre_cts.tcl): clock wires on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock gate or port above a net, walking up through buffers and inverters.
proc group_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} { return "port:[[lindex $ports 0] getName]" }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "dead:[$inst getName]" }
    set net [$input getNet]
  }
  return "deep"
}

sta::worst_slack_cmd max
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  foreach clock [dict keys $found] {
    if {![dict exists $found $clock slow]} continue
    set arrival [sta::time_sta_ui [dict get $found $clock slow]]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend leaves [list $clock [$net getName]] $arrival
  }
}

set out [open $::env(LEAVES_OUT) w]
puts $out "clock\tnet\tdriver\tmaster\tx_um\ty_um\tgroup\tregisters\tmean_ps\tmin_ps\tmax_ps"
dict for {key times} $leaves {
  lassign $key clock net_name
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_name -; set master -; set x 0; set y 0
  } else {
    set inst [$driver getInst]
    set driver_name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $net_name $driver_name $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [group_of $net] [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $out
utl::info FLW 960 "[dict size $leaves] clock leaves written to $::env(LEAVES_OUT)."
