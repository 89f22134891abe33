# Balance of the trunk built by clock_trunk.tcl, sourced by post_cts.tcl.
# The tiles come first, since their insertion delay fixes the registers'
# target: every group of registers must arrive that much after the tiles'
# clock pins. A delay chain between the root and the register trunk makes
# up most of the difference, and each group root and gate then gets delay
# buffers of its own.

# The nets of the named instances are estimated again alone: a whole
# estimate_parasitics times every net of the design anew.
proc trunk_estimate {names {nets {}}} {
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
    }
  }
  foreach net [lsort -unique $nets] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Delay buffers go in at a pin until the pins' mean comes within half a
# buffer of the target, the first one alone to learn its delay, so that the
# mean never passes the target by more than that. The last buffer inserted
# (or the group root given, where none was) is then tried in each master of
# CTS_TRUNK_TRIM_DELAYS (CTS_TRUNK_TRIM_ROOTS) and keeps the one that comes
# nearest.
proc trunk_delay {pins clock target insert {trimmed ""}} {
  set mean [mean_of [pin_arrivals $pins $clock]]
  set stage 0.0
  set count 0
  while {$count < 40} {
    set gap [expr {$target - $mean}]
    if {$stage > 0 && $gap <= $stage / 2.0} break
    if {$stage == 0 && $gap <= $::env(CLOCK_BALANCE_TOLERANCE)} break
    set number [expr {$stage > 0 ? max(1, int(floor($gap / $stage + 0.5))) : 1}]
    set inserted {}
    for {set index 0} {$index < $number} {incr index} {
      set trimmed [{*}$insert $count]
      lappend inserted $trimmed
      incr count
    }
    trunk_estimate $inserted
    set previous $mean
    set mean [mean_of [pin_arrivals $pins $clock]]
    set stage [expr {max(2.0, ($mean - $previous) / $number)}]
  }
  if {$trimmed ne "" && abs($target - $mean) > $::env(CTS_TRUNK_TRIM_TOLERANCE)} {
    set mean [trunk_trim $pins $clock $target $trimmed]
  }
  return [list $count $mean]
}

proc trunk_trim {pins clock target name} {
  set inst [[ord::get_db_block] findInst $name]
  set best [$inst getMaster]
  set best_mean [mean_of [pin_arrivals $pins $clock]]
  set masters [expr {[string match clock_group_* $name] ? $::env(CTS_TRUNK_TRIM_ROOTS) : $::env(CTS_TRUNK_TRIM_DELAYS)}]
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq [$inst getMaster]} continue
    $inst swapMaster $master
    trunk_estimate [list $name]
    set mean [mean_of [pin_arrivals $pins $clock]]
    if {abs($target - $mean) < abs($target - $best_mean)} {
      set best $master
      set best_mean $mean
    }
  }
  $inst swapMaster $best
  trunk_estimate [list $name]
  return $best_mean
}

proc trunk_delay_at {pin prefix} {
  return [list apply {{pin prefix index} {
    set inst [insert_buffer -load_pins [list [get_pins $pin]] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
      -buffer_name ${prefix}_[incr ::gate_delays]]
    return [get_full_name $inst]
  }} $pin $prefix]
}

proc trunk_group_mean {group} {
  return [mean_of [pin_arrivals [lindex $group 2] $::env(CTS_TRUNK_CLOCK)]]
}

proc trunk_latest {groups} {
  set latest ""
  set latest_mean -1e30
  foreach group $groups {
    set mean [trunk_group_mean $group]
    if {$mean > $latest_mean} {
      set latest $group
      set latest_mean $mean
    }
  }
  return [list $latest $latest_mean]
}

# Nets of the root and the two trunks, each with its driver and that
# driver's arrival, as candidates for taps. The delay chain is no candidate:
# in run h6a its BUFx2 and BUFx4 slowed by 50 ps under the taps that hung on
# them, after the groups behind had been balanced.
proc trunk_tap_drivers {} {
  set clock $::env(CTS_TRUNK_CLOCK)
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^clock_(root|trunk|tile|delay)} [$inst getName]]} continue
      set output [$inst getFirstOutput]
      lappend nets [$output getNet]
      if {[string match clock_delay* [$inst getName]]} continue
      set arrival [lindex [pin_arrivals [list "[$inst getName]/[[$output getMTerm] getName]"] $clock] 0]
      lappend found [list $inst [$output getNet] $arrival]
    }
  }
  return $found
}

# A buffer of its own beside the trunk buffer whose net arrives best for the
# pin, so that the wire to the pin loads the tap and not the trunk. The delay
# from the tap net to the measured pins is first read with the tap on the
# root net, and then as measured at each choice.
proc trunk_tap {iterm measured target prefix} {
  set clock $::env(CTS_TRUNK_CLOCK)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set index [incr ::tap_count]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CTS_TRUNK_TAP_BUFFER)] clock_tap_$index]
  set tap_net [odb::dbNet_create [ord::get_db_block] clock_tap_net_$index]
  $tap_net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} { set tap_input $buffer_pin }
    if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $tap_net }
  }
  $iterm connect $tap_net

  set root [lindex $::trunk_drivers 0]
  set tried {}
  set choice $root
  set kept ""
  set kept_cost 1e30
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    lassign $choice inst net arrival
    lappend tried $net
    set left [$tap_input getNet]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $tap_input disconnect
    $tap_input connect $net
    trunk_estimate [list [$buffer getName]] [expr {$left eq "NULL" ? {} : [list $left]}]
    set reached [mean_of [pin_arrivals $measured $clock]]
    set extra [expr {$reached - $arrival}]
    set late [expr {$reached - $target}]
    set cost [expr {$late > 0 ? 4.0 * $late : -$late}]
    if {$cost < $kept_cost} {
      set kept $choice
      set kept_cost $cost
    }
    if {$attempt && abs($late) <= $::env(CLOCK_BALANCE_TOLERANCE)} break
    if {$attempt && $late < 0} break
    set best ""
    set best_cost 1e30
    foreach candidate $::trunk_drivers {
      lassign $candidate candidate_inst candidate_net candidate_arrival
      if {$candidate_net in $tried} continue
      lassign [$candidate_inst getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set late [expr {$candidate_arrival + $extra - $target}]
      set cost [expr {($late > 0 ? 4.0 * $late : -$late) + 0.2 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    if {$best eq ""} break
    set choice $best
  }
  if {$kept ne $choice} {
    set choice $kept
    set left [$tap_input getNet]
    $buffer setLocation {*}[[lindex $choice 0] getLocation]
    $tap_input disconnect
    $tap_input connect [lindex $choice 1]
    trunk_estimate [list [$buffer getName]] [list $left]
  }
  lassign [trunk_delay $measured $clock $target [trunk_delay_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $prefix]] \
    delays reached
  return [list [[lindex $choice 1] getName] $delays $reached]
}

set clock $::env(CTS_TRUNK_CLOCK)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
estimate_parasitics -placement

# GATE STRENGTH
# Each clock gate whose output slew at SS exceeds CTS_GATE_SLEW is sized up
# (ICGx5 at most) before anything is balanced. The ECO sized three result
# gates from ICGx2 up to ICGx3 after the balance in make signoff at 5166ca0
# (380 ps of slew), and their registers then came 46 ps earlier than the
# tree had placed them, at the early end of the top's clk range.
if {[info exists ::env(CTS_GATE_SLEW)]} {
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICGx([0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set pin [get_pins [$inst getName]/GCLK]
    set before [get_property $pin slew_max]
    if {$before <= $::env(CTS_GATE_SLEW)} continue
    set slew $before
    foreach larger {2 3 4 5} {
      if {$larger <= $size} continue
      $inst swapMaster [[ord::get_db] findMaster ICGx${larger}_ASAP7_75t_$flavour]
      set slew [get_property $pin slew_max]
      if {$slew <= $::env(CTS_GATE_SLEW)} break
    }
    utl::info FLW 995 [format "Clock gate %s: %.1f ps of slew, %.1f ps as %s." [$inst getName] $before $slew \
      [[$inst getMaster] getName]]
    incr sized
  }
  utl::info FLW 996 "$sized clock gates sized up for CTS_GATE_SLEW $::env(CTS_GATE_SLEW) ps."
  estimate_parasitics -placement
}

# TILES
# The leaves of the tile trunk are even, so the tiles start within a few
# picoseconds of each other. Early ones are brought to the latest.
set tile_master [[[[ord::get_db_block] findInst [file dirname [lindex $::trunk_tiles 0]]] getMaster] getName]
set insertion [insertion_delay $tile_master]
set tile_latest [tcl::mathfunc::max {*}[pin_arrivals $::trunk_tiles $clock]]
foreach pin $::trunk_tiles arrival [pin_arrivals $::trunk_tiles $clock] {
  if {$tile_latest - $arrival > $tolerance} {
    lassign [trunk_delay [list $pin] $clock $tile_latest [trunk_delay_at $pin tile_delay]] delays arrival
  }
  utl::info FLW 975 [format "%s: arrival %.1f ps." $pin $arrival]
}
set tile_arrival [mean_of [pin_arrivals $::trunk_tiles $clock]]

# TARGET
# Registers arrive the tiles' insertion delay after the tiles' pins, unless a
# group already comes later from the trunk as built; then the tiles wait.
lassign [trunk_latest $::trunk_free] free_latest free_mean
set target [expr {$tile_arrival + $insertion}]
set natural $free_mean
foreach gated $::trunk_gated {
  lassign [trunk_latest [lindex $gated 1]] group mean
  set natural [expr {max($natural, $mean)}]
}
utl::info FLW 976 [format "Tiles at %.1f ps with %.1f ps of insertion; register groups as built reach %.1f ps at the latest." \
  $tile_arrival $insertion $natural]
if {$natural > $target + $tolerance} {
  lassign [trunk_delay $::trunk_tiles $clock [expr {$natural - $insertion}] [trunk_delay_at clock_tile/A tile_delay]] delays tile_arrival
  utl::info FLW 977 [format "Tile trunk: %d delay buffers, tiles now at %.1f ps." $delays $tile_arrival]
  set target [expr {$tile_arrival + $insertion}]
}
utl::info FLW 978 [format "Register target %.1f ps." $target]

# DELAY CHAIN
lassign [trunk_delay [lindex $free_latest 2] $clock $target [trunk_delay_at $::trunk_register_root/A clock_delay]] delays mean
utl::info FLW 979 [format "Delay chain: %d buffers, latest free group %s at %.1f ps." $delays [lindex $free_latest 0] $mean]

# GATED TRUNKS
foreach gated $::trunk_gated {
  lassign $gated gate groups
  lassign [trunk_latest $groups] latest mean
  lassign [trunk_delay [lindex $latest 2] $clock $target [trunk_delay_at $gate/CLK gate_delay]] delays mean
  utl::info FLW 980 [format "%s: %d delay buffers at the gate, latest group %s at %.1f ps." $gate $delays [lindex $latest 0] $mean]
}

# GATES AND SRAM GATES
set ::trunk_drivers [trunk_tap_drivers]
foreach gate $::trunk_gates {
  lassign $gate gate_name groups
  set pins [concat {*}[lmap group $groups {lindex $group 2}]]
  set iterm [[[ord::get_db_block] findInst $gate_name] findITerm CLK]
  lassign [trunk_tap $iterm $pins $target gate_delay] tap delays mean
  utl::info FLW 982 [format "%s: tapped at %s, %d delay buffers, %d registers at %.1f ps." \
    $gate_name $tap $delays [llength $pins] $mean]
}
foreach tap $taps {
  lassign $tap iterm net measured offset
  lassign [trunk_tap $iterm [list $measured] [expr {$target - $offset}] tap_delay] tap delays mean
  utl::info FLW 949 [format "%s: target %.1f ps, tapped at %s, %d delay buffers, arrival %.1f ps." \
    $measured $target $tap $delays $mean]
}
set taps {}

# GROUPS
# Every group is brought to the target, and once more after all of them,
# since the delay buffers of one load the trunk of the others a little.
foreach pass {1 2} {
  set spread {}
  foreach group [concat $::trunk_free $::trunk_gated_groups $::trunk_gate_groups] {
    lassign $group name root pins
    lassign [trunk_delay $pins $clock $target [trunk_delay_at $root/A group_delay] $root] delays mean
    lappend spread $mean
    if {$pass == 1 || $delays} {
      utl::info FLW 981 [format "Pass %d, %s: %d registers, %d delay buffers, %.1f ps." $pass $name [llength $pins] $delays $mean]
    }
  }
  utl::info FLW 984 [format "Pass %d: group means from %.1f to %.1f ps against %.1f ps." $pass \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]
}

# ROUTING OF THE TRUNK
# Trunk and group nets get wider spacing, and clock nets that drive no
# register keep to CTS_TRUNK_LAYERS, where the estimate puts them. Their
# width stays the layer's own: ASAP7's width tables allow no double width on
# M4 to M7, and such wires broke the rectangle-only rule wherever they met a
# via (435 of the 437 router markers of run top-final at 9d297bf after ten
# iterations).
create_ndr -name clock_trunk -spacing $::env(CTS_TRUNK_NDR_SPACING)
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -clock $::env(CTS_TRUNK_LAYERS)
utl::info FLW 983 "[llength $::trunk_nets] trunk and group nets get the rule clock_trunk; clock nets above registers keep to $::env(CTS_TRUNK_LAYERS)."
