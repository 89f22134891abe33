# Holds a placed database and its level's flow settings to the floorplan and
# scan targets. Run in openroad with CHECK_LEVEL (mlp_tile or mlp_top) and
# CHECK_ODB (the placed database). CHECK_FLOORPLAN_ODB defaults to the
# 2_1_floorplan.odb beside it. Exits 1 on any violation.

set level $::env(CHECK_LEVEL)
set placed_odb $::env(CHECK_ODB)
set floorplan_odb [file join [file dirname $placed_odb] 2_1_floorplan.odb]
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(CHECK_FLOORPLAN_ODB)
}
set root [file normalize [file join [file dirname [info script]] ..]]

# TARGETS
set targets {
  mlp_tile {utilization 58 aspect 3.6 pin_layers {M4 M6}}
  mlp_top {utilization 52 aspect 0.4 pin_layers {M4 M6} scan_layers {M5 M7} channel 12}
}
set utilization_tolerance 1.5
set aspect_tolerance 0.1
set target [dict get $targets $level]

set violations 0
proc fail {message} {
  global violations
  incr violations
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# SETTINGS
# The flow's own settings, and the top routing layer from the locked limits.
proc read_settings {file} {
  set settings {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}
set settings [read_settings [file join $root flow $level config.mk]]
set limits_file [file join $root signoff $level.limits.toml]
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {\[routing\][^\[]*?top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer]} {
  fail "no \[routing\] top_layer in $limits_file"
  set top_layer M1
}

proc layer_number {name} {
  return [string range $name 1 end]
}

if {[dict get $settings FLOORPLAN_UTILIZATION] != [dict get $target utilization]} {
  fail "FLOORPLAN_UTILIZATION is [dict get $settings FLOORPLAN_UTILIZATION], target [dict get $target utilization]"
} else {
  pass "FLOORPLAN_UTILIZATION [dict get $settings FLOORPLAN_UTILIZATION]"
}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {[layer_number $max_layer] > [layer_number $top_layer]} {
  fail "MAX_ROUTING_LAYER $max_layer is above the limit $top_layer"
} else {
  pass "MAX_ROUTING_LAYER $max_layer, limit $top_layer"
}

# UTILIZATION AT FLOORPLAN
# Standard cells, SRAMs and tiles over the core, as the floorplan sized it.
proc load_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}
set block [load_block $floorplan_odb]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set goal [dict get $target utilization]
set message [format "utilization at floorplan %.1f%% (target %d%% within %.1f)" $utilization $goal $utilization_tolerance]
if {abs($utilization - $goal) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}
set die [$block getDieArea]
set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
set goal [dict get $target aspect]
set message [format "outline %.2f x %.2f um, width over height %.3f (target %.3f within %d%%)" \
  [um [$die dx]] [um [$die dy]] $aspect $goal [expr {int($aspect_tolerance * 100)}]]
if {abs($aspect - $goal) > $aspect_tolerance * $goal} {
  fail $message
} else {
  pass $message
}

# PLACED DATABASE
set block [load_block $placed_odb]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
set macros {}
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] instances are not placed, first: [lrange $unplaced 0 4]"
}
puts [format "info placed utilization %.1f%%, %d cells, %d macros" \
  [expr {100.0 * $placed_area / $core_area}] [llength $cells] [llength $macros]]

# SCAN FLOPS
# Every flop must be a scan flop: plain flops and latches fail.
set scan_flops 0
set plain {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name] || [string match SDFL* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops are not scan flops, first: [lrange $plain 0 4]"
} elseif {$scan_flops == 0} {
  fail "no scan flops"
} else {
  pass "$scan_flops scan flops, no plain flops"
}

# PINS
# Functional pins on the west edge on the allowed layers, scan pins of the
# top on the south edge, and no pin above the top routing layer.
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
    }
  }
  if {$layer eq ""} {
    fail "pin $name has no shape"
    continue
  }
  if {[layer_number $layer] > [layer_number $top_layer]} {
    fail "pin $name on $layer, above $top_layer"
  }
  if {$level eq "mlp_top" && [string match scan_* $name]} {
    set want_side south
    set want_layers [dict get $target scan_layers]
  } else {
    set want_side west
    set want_layers [dict get $target pin_layers]
  }
  if {$side ne $want_side} {
    fail "pin $name is on the $side edge, not $want_side"
  } elseif {$layer ni $want_layers} {
    fail "pin $name is on $layer, not one of $want_layers"
  }
  set pin_y($name) [expr {([[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin])}]
  incr pin_count
}
pass "$pin_count signal pins checked for side and layer"

# Group order along the west edge, north to south
proc ordered_groups {level} {
  if {$level eq "mlp_tile"} {
    return {
      {operand_valid pass_first pass_last weight\\[* activation\\[*}
      {precision\\[* weight_signed activation_signed shift\\[* bias_enable bias\\[*}
      {clk rst_n stall flush overflow_clear scan_en scan_in\\[*}
      {result_valid result\\[* overflow scan_out\\[*}
    }
  }
  return {
    {aclk aresetn s_axi_*}
    {result_valid result_ready result_data\\[* result_last}
    {stall flush}
    {clk rst_n}
    {fill_valid fill_ready fill_data\\[* fill_bank\\[*}
  }
}
set previous_low ""
set group_index 0
set order_faults 0
foreach group [ordered_groups $level] {
  set high ""
  set low ""
  foreach name [array names pin_y] {
    set member 0
    foreach pattern $group {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    # A name claimed by an earlier group stays there
    foreach earlier [lrange [ordered_groups $level] 0 [expr {$group_index - 1}]] {
      foreach pattern $earlier {
        if {[string match $pattern $name]} {
          set member 0
        }
      }
    }
    if {!$member} continue
    set y $pin_y($name)
    if {$high eq "" || $y > $high} { set high $y }
    if {$low eq "" || $y < $low} { set low $y }
  }
  puts [format "info group %-14s y %s to %s" [lindex $group 0] [expr {$low eq "" ? "-" : [um $low]}] [expr {$high eq "" ? "-" : [um $high]}]]
  if {$high eq ""} {
    fail "no pin of group [lindex $group 0]"
    incr order_faults
  } elseif {$previous_low ne "" && $high >= $previous_low} {
    fail "group [lindex $group 0] reaches north of the group before it"
    incr order_faults
  }
  if {$low ne ""} {
    set previous_low $low
  }
  incr group_index
}
if {$order_faults == 0} {
  pass "pin groups in order north to south"
}

# MACROS
# Orientation R0 or MY, and no standard cell inside a macro's halo.
# The platform's halo of 2 um stands where the level sets none.
set halo_x [expr {int(([dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 2) * $dbu)}]
set halo_y [expr {int(([dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 2) * $dbu)}]
foreach macro $macros {
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY}} {
    fail "[$macro getName] is placed $orientation"
  }
}
if {[llength $macros] > 0} {
  pass "[llength $macros] macros checked for orientation"
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$cell getName] lies in the halo of [$macro getName]"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass [format "no cell within %.2f x %.2f um of a macro" [um $halo_x] [um $halo_y]]
  } else {
    fail "$intruders cells in macro halos"
  }
}

# CHANNELS
# Tiles stand in one column in index order north to south, no more than the
# channel limit apart.
if {$level eq "mlp_top"} {
  set tiles {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "mlp_tile" && [regexp {g_tile\\?\[([0-9]+)\\?\]} [$macro getName] -> index]} {
      lappend tiles [list $index $macro]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  if {[llength $tiles] != 8} {
    fail "found [llength $tiles] tiles"
  }
  set limit [dict get $target channel]
  set widest 0.0
  for {set t 1} {$t < [llength $tiles]} {incr t} {
    set upper [[lindex $tiles [expr {$t - 1}] 1] getBBox]
    set lower [[lindex $tiles $t 1] getBBox]
    set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel <= 0} {
      fail "tile $t is not south of tile [expr {$t - 1}]"
    } elseif {$channel > $limit} {
      fail [format "channel above tile %d is %.2f um, limit %d" $t $channel $limit]
    }
    if {[$upper xMin] != [$lower xMin]} {
      fail "tile $t is not in the column of tile [expr {$t - 1}]"
    }
  }
  pass [format "widest channel between tiles %.2f um, limit %d" $widest $limit]
}

# SCAN CHAINS
# Each chain is traced from its scan_in port, through buffers and inverters
# and from QN to SI, to its scan_out port. At the top a chain passes through
# its tile, from the tile's scan_in to its scan_out. Every flop lies on one
# chain of one clock, but for the synchronizer first stages, which stay off
# the chains. The order must match the chain file beside the database.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan loads of a net: SI pins, tile scan inputs and output ports, each with
# the number of inverters on the way.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {$master eq "mlp_tile" && [string match scan_in* $pin]} {
        lappend found [list tile $iterm $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

proc read_chain_file {file} {
  set chains {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position kind name
    dict lappend chains $chain [list $kind $name]
  }
  close $channel
  return $chains
}

set flop_clock {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flop_clock $inst [clock_port_of [$inst findITerm CLK]]
  }
}
# After the top's tree the chains are ordered again by clock leaf, and the
# order that placement stitched is kept beside it.
set chain_file [file join [file dirname $placed_odb] scan_chains_placed.tsv]
if {![file exists $chain_file]} {
  set chain_file [file join [file dirname $placed_odb] scan_chains.tsv]
}
set recorded {}
if {[file exists $chain_file]} {
  set recorded [read_chain_file $chain_file]
} else {
  fail "no chain file $chain_file"
}

set on_chain {}
set chain 0
set chain_faults 0
while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set expected_output "scan_out\[$chain\]"
  set net [$input getNet]
  set stages {}
  set clocks {}
  set inversions 0
  set ending ""
  while {$ending eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after stage [llength $stages] ([lindex $stages end 1])"
      break
    }
    lassign [lindex $loads 0] kind object count
    incr inversions $count
    switch $kind {
      port {
        set ending [$object getName]
      }
      tile {
        set tile [$object getInst]
        set output [$tile findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
        lappend stages [list tile "[$tile getName] [string range [[$object getMTerm] getName] 8 end-1]"]
        set net [$output getNet]
      }
      flop {
        if {[dict exists $on_chain $object]} {
          set ending "a loop at [$object getName]"
          break
        }
        dict set on_chain $object $chain
        lappend stages [list flop [$object getName]]
        set clock [dict get $flop_clock $object]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  set flops [llength [lsearch -all -index 0 $stages flop]]
  if {$ending ne $expected_output} {
    fail "chain $chain ends in $ending, not $expected_output"
    incr chain_faults
  } elseif {[llength $clocks] > 1} {
    fail "chain $chain mixes clocks $clocks"
    incr chain_faults
  } elseif {[dict exists $recorded $chain] && [dict get $recorded $chain] ne $stages} {
    fail "chain $chain differs from $chain_file"
    incr chain_faults
  } else {
    puts "info chain $chain: $flops flops on $clocks, [llength $stages] stages, $inversions inversions to $ending"
  }
  incr chain
}

set off_chain {}
dict for {flop clock} $flop_clock {
  if {![dict exists $on_chain $flop]} {
    lappend off_chain $flop
  }
}
set first_stages {}
foreach port {rst_n aresetn} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} continue
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages $inst
      } elseif {[regexp {^(BUF|HB)} $master] && ![$iterm isOutputSignal]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
}
foreach flop $off_chain {
  if {$flop ni $first_stages} {
    fail "[$flop getName] is on no chain"
    incr chain_faults
  }
}
foreach stage $first_stages {
  if {[dict exists $on_chain $stage]} {
    fail "synchronizer first stage [$stage getName] is on chain [dict get $on_chain $stage]"
    incr chain_faults
  } elseif {[llength [scan_loads [[$stage findITerm QN] getNet]]] > 0} {
    fail "synchronizer first stage [$stage getName] drives a scan input"
    incr chain_faults
  }
}
if {$chain == 0} {
  fail "no scan_in ports"
} elseif {$chain_faults == 0} {
  pass "$chain scan chains traced, [dict size $on_chain] flops on them, [llength $off_chain] synchronizer first stages off them"
}

if {$violations > 0} {
  puts "check_floorplan $level: $violations violations"
  exit 1
}
puts "check_floorplan $level: clean"
exit 0
