# The clock is distributed in bands of equal height down the spine. A trunk
# of buffers in H-tree form runs from the clock port to one tap at the centre
# of each band, and every register group hangs on the tap of its band through
# a root buffer of its own, so that the builder only makes small trees of
# bounded reach below those roots (the nets listed in CTS_ARGS). The tiles get
# a trunk of their own along their clock pins, and clock gates whose registers
# spread over more than CTS_TRUNK_GATE_SPAN get a trunk below the gate. All
# trunk buffers stand on straight vertical lines, so that the routed wire is
# the one that was estimated (run cts2 lost up to 90 ps on tree wires that the
# router took round a detour on M4).

proc trunk_dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc trunk_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A buffer at (x, y) um on input_net, driving a new net.
proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  lappend ::trunk_nets $net
  return $net
}

# An H-tree node at (x, y) and its subtree, with children half above and
# below; a child is made only where keep accepts its band range. Returns the
# leaves as {net x y}.
proc trunk_tree {prefix master input_net x y half levels keep} {
  set net [trunk_buffer $prefix $master $x $y $input_net]
  if {$levels == 0} { return [list [list $net $x $y]] }
  set leaves {}
  foreach {suffix sign} {n 1 s -1} {
    set child_y [expr {$y + $sign * $half}]
    if {![{*}$keep [expr {$child_y - $half}] [expr {$child_y + $half}]]} continue
    lappend leaves {*}[trunk_tree ${prefix}_$suffix $master $net $x $child_y [expr {$half / 2.0}] [expr {$levels - 1}] $keep]
  }
  return $leaves
}

proc trunk_any {low high} { return 1 }

proc trunk_holds {ys low high} {
  foreach y $ys {
    if {$y >= $low - 0.01 && $y < $high + 0.01} { return 1 }
  }
  return 0
}

# A register east of the tiles' west edge lies in the channel between two
# tiles, or above or below the column. A group and its leaves keep to one
# such channel: a leaf that reached across a tile (u_control_regs.bias[246],
# y = 182.7 to 229.4 um) broke the clock slew limit once routed.
proc trunk_region {x y} {
  if {$x < $::env(CTS_TRUNK_SPLIT_X)} { return west }
  set channel 0
  foreach bottom $::trunk_tile_bottoms {
    if {$y >= $bottom} { incr channel }
  }
  return channel$channel
}

# Register clock pins split by region, then in halves along their longer
# extent until each part has at most CTS_TRUNK_GROUP_SIZE pins within
# CTS_TRUNK_GROUP_SPAN um.
proc trunk_split {iterms} {
  set xs {}
  set ys {}
  set regions {}
  foreach iterm $iterms {
    lassign [trunk_location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    dict lappend regions [trunk_region $x $y] $iterm
  }
  if {[dict size $regions] > 1} {
    set parts {}
    foreach region [lsort [dict keys $regions]] {
      lappend parts {*}[trunk_split [dict get $regions $region]]
    }
    return $parts
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $::env(CTS_TRUNK_GROUP_SIZE) && max($width, $height) <= $::env(CTS_TRUNK_GROUP_SPAN)} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width > $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] { lappend sorted [lindex $entry 1] }
  set middle [expr {[llength $sorted] / 2}]
  return [concat [trunk_split [lrange $sorted 0 [expr {$middle - 1}]]] [trunk_split [lrange $sorted $middle end]]]
}

# A group root beside the tap that drives it, with the group's clock pins on
# its own net; the builder makes the group's tree below it.
proc trunk_group {kind name tap_net x y iterms} {
  foreach iterm $iterms { $iterm disconnect }
  set net [trunk_buffer clock_group_$name $::env(CTS_TRUNK_GROUP_BUFFER) $x $y $tap_net]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $net
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend ::trunk_groups [list $name clock_group_$name $pins]
  lappend ::trunk_$kind [lindex $::trunk_groups end]
  lappend ::trunk_group_nets [$net getName]
}

proc trunk_band {y} {
  set band [expr {int(floor(($y - $::trunk_low) / $::trunk_band_height))}]
  return [expr {min(max($band, 0), $::trunk_bands - 1)}]
}

# Leaves sorted from the lowest band up.
proc trunk_leaf_nets {leaves} {
  set nets {}
  foreach leaf [lsort -real -index 2 $leaves] {
    lassign $leaf net x y
    dict set nets [trunk_band $y] [list $net $x $y]
  }
  return $nets
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_nets {}
set ::trunk_groups {}
set ::trunk_free {}
set ::trunk_gated_groups {}
set ::trunk_gate_groups {}
set ::trunk_group_nets {}
set ::trunk_gates {}
set ::trunk_gated {}
set ::trunk_tile_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(CTS_TAPPED_MACROS)} {
    lappend ::trunk_tile_bottoms [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
}
set ::trunk_levels $::env(CTS_TRUNK_LEVELS)
set ::trunk_bands [expr {1 << $::trunk_levels}]
set ::trunk_low [expr {[$core yMin] / double($dbu)}]
set ::trunk_high [expr {[$core yMax] / double($dbu)}]
set ::trunk_band_height [expr {($::trunk_high - $::trunk_low) / $::trunk_bands}]
set middle [expr {($::trunk_low + $::trunk_high) / 2.0}]
set half [expr {($::trunk_high - $::trunk_low) / 4.0}]
set trunk_x $::env(CTS_TRUNK_X)
set trunk_master $::env(CTS_TRUNK_BUFFER)

# CLOCK PORT LOADS
set port_net [[$block findBTerm $::env(CTS_TRUNK_CLOCK)] getNet]
set free {}
set gates {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {DFF|SDF} $master]} {
    lappend free $iterm
  } else {
    utl::error FLW 970 "[$inst getName] ($master) on the clock port is neither register nor clock gate."
  }
  $iterm disconnect
}

# ROOT AND REGISTER TRUNK
# The root stands at the trunk's middle. The register trunk hangs on it and
# a delay chain goes in between after the tree (post_cts.tcl), once the
# tiles' insertion delay is known.
set root_net [trunk_buffer clock_root $trunk_master $trunk_x $middle $port_net]
set ::trunk_root clock_root
set ::trunk_register_root clock_trunk
set leaves [trunk_leaf_nets [trunk_tree clock_trunk $trunk_master $root_net $trunk_x $middle $half $::trunk_levels trunk_any]]

# TILE TRUNK
# The tiles' clock pins stand at an even pitch along the column's west edge,
# so an H-tree whose leaves meet them reaches each at the same delay.
set tile_pins {}
set kept {}
foreach detached $::detached_clock_pins {
  lassign $detached iterm net
  if {[[[$iterm getInst] getMaster] getName] in $::env(CTS_TAPPED_MACROS)} {
    lassign [$iterm getAvgXY] found x y
    lappend tile_pins [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  } else {
    lappend kept $detached
  }
}
set ::detached_clock_pins $kept
set ::trunk_tiles {}
if {[llength $tile_pins]} {
  set tile_ys [lmap pin $tile_pins {lindex $pin 2}]
  set tile_levels [expr {int(ceil(log([llength $tile_pins]) / log(2)))}]
  set tile_low [tcl::mathfunc::min {*}$tile_ys]
  set tile_high [tcl::mathfunc::max {*}$tile_ys]
  set tile_half [expr {($tile_high - $tile_low) / (4.0 - pow(2, 2 - $tile_levels))}]
  set tile_leaves [trunk_tree clock_tile $trunk_master $root_net $::env(CTS_TRUNK_TILE_X) \
    [expr {($tile_low + $tile_high) / 2.0}] $tile_half $tile_levels trunk_any]
  foreach pin $tile_pins {
    lassign $pin iterm x y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $tile_leaves {list [expr {abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]}]] 0 1]
    $iterm connect $nearest
    lappend ::trunk_tiles "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  utl::info FLW 971 [format "Tile trunk: %d clock pins on %d leaves from y = %.1f to %.1f um." \
    [llength $tile_pins] [llength $tile_leaves] $tile_low $tile_high]
}

# FREE REGISTERS
# Each band's registers split at the tiles' west edge (spine and channels)
# and then by size and reach.
set by_band {}
foreach iterm $free {
  lassign [trunk_location [$iterm getInst]] x y
  set side [expr {$x < $::env(CTS_TRUNK_SPLIT_X) ? "west" : "east"}]
  dict lappend by_band [list [trunk_band $y] $side] $iterm
}
foreach key [lsort [dict keys $by_band]] {
  lassign $key band side
  lassign [dict get $leaves $band] tap_net x y
  set index 0
  foreach part [trunk_split [dict get $by_band $key]] {
    trunk_group free band${band}_${side}_[incr index] $tap_net $x $y $part
  }
}

# CLOCK GATES
# A gate whose registers span more than CTS_TRUNK_GATE_SPAN moves beside the
# root and gets a trunk of its own, pruned to the bands that hold its
# registers. A smaller gate moves to the centre of its registers, which are
# split as the free ones, and is tapped from the trunk after the tree: in
# run h6a a gate 50 um from its registers drove its group root through the
# ICGx1 and came 68 ps late. Gates are sized up to CTS_TRUNK_GATE_MASTER,
# since each drives group roots over tens of microns.
# GATE FLAVOUR
# With CTS_CLOCK_FLAVOUR, every gate on the trunk and every SRAM gate takes
# that flavour, the one of the trunk's and the tree's buffers. Synthesis
# gives the gates RVT, and an RVT gate with its RVT delay buffers scales
# from SS to FF unlike the LVT trunk beside it: in make signoff at 5166ca0
# the gated result groups arrived at 0.49 of their SS time at FF, the free
# groups at 0.61 to 0.64, and the top's clk registers spread over 101 ps at
# FF against 125 at SS.
proc trunk_gate_master {inst} {
  if {![regexp {^ICGx([0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
    return [$inst getMaster]
  }
  if {[info exists ::env(CTS_CLOCK_FLAVOUR)] && $::env(CTS_CLOCK_FLAVOUR) ne ""} {
    set flavour $::env(CTS_CLOCK_FLAVOUR)
  }
  regexp {^ICGx([0-9]+)$} $::env(CTS_TRUNK_GATE_MASTER) -> least
  set master [[ord::get_db] findMaster ICGx[expr {max($size, $least)}]_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 987 "No gate ICGx[expr {max($size, $least)}]_ASAP7_75t_$flavour for [$inst getName]."
  }
  return $master
}

# GATE CLONES
# With CTS_TRUNK_GATE_CLONES, a gate whose registers span more than
# CTS_TRUNK_GATE_SPAN gets a clone in each further band that holds its
# registers, on the same enable, instead of a trunk of its own. A gate at
# the root leaves its enable about 200 ps less than a register would have
# (the result output gate, -13.2 ps at global route in trial cts5); each
# clone is tapped after the tree like a small gate.
if {[info exists ::env(CTS_TRUNK_GATE_CLONES)] && $::env(CTS_TRUNK_GATE_CLONES)} {
  set cloned {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set by_band {}
    set ys {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set y [lindex [trunk_location [$iterm getInst]] 1]
      lappend ys $y
      dict lappend by_band [trunk_band $y] $iterm
    }
    set span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $::env(CTS_TRUNK_GATE_SPAN) || [dict size $by_band] < 2} continue
    set master [trunk_gate_master $gate]
    foreach band [lrange [lsort -integer [dict keys $by_band]] 1 end] {
      set clone [odb::dbInst_create $block $master "[$gate getName]_band$band"]
      $clone setPlacementStatus PLACED
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$gate getName]_band${band}_clock"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm [dict get $by_band $band] {
        $iterm disconnect
        $iterm connect $clone_net
      }
      lappend cloned $clone
    }
    utl::info FLW 985 [format "%s: %d registers over %.1f um, cloned into %d bands." \
      [$gate getName] [llength $ys] $span [dict size $by_band]]
  }
  lappend gates {*}$cloned
}

set offsets $::env(CTS_TRUNK_GATE_OFFSETS)
set trunked 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 972 "[[$iterm getInst] getName] behind [$gate getName] is not a register."
    }
    lappend registers $iterm
    lappend ys [lindex [trunk_location [$iterm getInst]] 1]
  }
  set name [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {\.gate$} [$gate getName] ""] "_"] _]
  set span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $::env(CTS_TRUNK_GATE_SPAN) && $trunked < [llength $offsets]} {
    set gate_x [expr {$trunk_x + [lindex $offsets $trunked]}]
    incr trunked
    $gate setLocation [trunk_dbu $gate_x] [trunk_dbu $middle]
    foreach iterm $registers { $iterm disconnect }
    set gate_leaves [trunk_leaf_nets [trunk_tree clock_gate_$name $trunk_master $gated_net $gate_x $middle $half \
      $::trunk_levels [list trunk_holds $ys]]]
    set by_gate_band {}
    foreach iterm $registers {
      dict lappend by_gate_band [trunk_band [lindex [trunk_location [$iterm getInst]] 1]] $iterm
    }
    set first [llength $::trunk_groups]
    foreach band [lsort -integer [dict keys $by_gate_band]] {
      lassign [dict get $gate_leaves $band] tap_net x y
      set index 0
      foreach part [trunk_split [dict get $by_gate_band $band]] {
        trunk_group gated_groups ${name}_band${band}_[incr index] $tap_net $x $y $part
      }
    }
    [$gate findITerm CLK] connect $root_net
    lappend ::trunk_gated [list [$gate getName] [lrange $::trunk_groups $first end]]
    utl::info FLW 973 [format "%s: %d registers over %.1f um, trunk at x = %.1f um, %d groups." \
      [$gate getName] [llength $registers] $span $gate_x [expr {[llength $::trunk_groups] - $first}]]
  } else {
    set xs [lmap iterm $registers {lindex [trunk_location [$iterm getInst]] 0}]
    set gate_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set gate_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setLocation [trunk_dbu $gate_x] [trunk_dbu $gate_y]
    set first [llength $::trunk_groups]
    set index 0
    foreach part [trunk_split $registers] {
      trunk_group gate_groups ${name}_[incr index] $gated_net $gate_x $gate_y $part
    }
    lappend ::trunk_gates [list [$gate getName] [lrange $::trunk_groups $first end]]
  }
  $gate swapMaster [trunk_gate_master $gate]
}

# SRAM CLOCK GATES
# An ICGx1 drives an SRAM clock pin with about 400 ps of slew at SS (run
# final), so each gate that drives only an SRAM is sized up before it is
# tapped.
foreach detached $::detached_gate_pins {
  set inst [[lindex $detached 0] getInst]
  $inst swapMaster [trunk_gate_master $inst]
}

utl::info FLW 974 [format "Clock trunk: %d buffers, %d register groups, %d gates with a trunk of their own." \
  [llength $::trunk_nets] [llength $::trunk_groups] [llength $::trunk_gated]]

# TREE BUILDER
# Only the group nets get trees. The builder skips a net that already has a
# buffer of its list on it, so the trunk and group roots are of other masters.
set clock_nets [concat $::trunk_group_nets $::env(CTS_TRUNK_OTHER_NETS)]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets " "]]
