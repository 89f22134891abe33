# Procedures for stitching scan chains after global placement. SDFHx1 has
# only QN, so every stage inverts the shifted data.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, traced back through buffers, inverters
# and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops whose D is reached from one of the ports through buffers alone.
proc synchronizer_first_stages {ports} {
  set block [ord::get_db_block]
  set stages {}
  foreach port $ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend stages $inst
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $stages
}

proc location_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[string match *dbITerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$object getLocation]
}

# Flops in horizontal bands of about band_um, run alternately east and west.
# Bands are taken from the side nearest the chain's start, and the last band
# runs towards its end.
proc serpentine {flops start end band_um} {
  if {[llength $flops] == 0} {
    return {}
  }
  set band [expr {$band_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set low_y Inf
  set high_y -Inf
  set low_x Inf
  set high_x -Inf
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set low_y [expr {min($low_y, $y)}]
    set high_y [expr {max($high_y, $y)}]
    set low_x [expr {min($low_x, $x)}]
    set high_x [expr {max($high_x, $x)}]
  }
  set count [expr {max(1, int(round(($high_y - $low_y) / $band)))}]
  set height [expr {max(1.0, double($high_y - $low_y + 1) / $count)}]
  set from_top [expr {[lindex $start 1] > [lindex $end 1]}]
  set last_east [expr {[lindex $end 0] > ($low_x + $high_x) / 2}]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set offset [expr {$from_top ? $high_y - $y : $y - $low_y}]
    set index [expr {min($count - 1, int($offset / $height))}]
    set east [expr {(($count - 1 - $index) % 2 == 0) ? $last_east : !$last_east}]
    lappend keyed [list $index [expr {$east ? $x : -$x}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A tie cell whose net has no load left is removed with its net.
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$tie eq "" || $loads > 0} {
    return 0
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  return 1
}

# Brackets are kept out of the names, since the extracted parasitics do not
# match an instance or net whose name holds them.
proc scan_name {port_name} {
  return [string map {[ _ ] {}} $port_name]
}

proc scan_buffer {name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that feeds the first SI of a chain from an input port, through the
# port's buffer, which is added if the port has none.
proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    utl::error FLW 931 "Scan input $port_name already has loads."
  }
  set buffer [scan_buffer "scan_input_[scan_name $port_name]" [location_of $port]]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_input_net_[scan_name $port_name]"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# The pin that the chain's last QN must drive for an output port: the input
# of the port's buffer, which is added if the port has none.
proc scan_output_pin {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      return [$inst findITerm A]
    }
    if {![string match TIE* $master]} {
      utl::error FLW 932 "Scan output $port_name is driven by $master."
    }
    odb::dbInst_destroy $inst
  }
  set buffer [scan_buffer "scan_output_[scan_name $port_name]" [location_of $port]]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# Connects source -> flops -> sink_pin. The sink pin leaves whatever net it
# was on, and tie cells left without a load go.
proc stitch_chain {chain source flops sink_pin} {
  set block [ord::get_db_block]
  set previous $source
  set removed 0
  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    incr removed [remove_idle_tie $old]
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $previous
    }
    incr position
  }
  set old [$sink_pin getNet]
  if {$old ne "NULL"} {
    $sink_pin disconnect
    incr removed [remove_idle_tie $old]
  }
  $sink_pin connect $previous
  return $removed
}

proc write_chain {channel chain flops {position 0}} {
  foreach flop $flops {
    puts $channel [join [list $chain $position flop [$flop getName]] "\t"]
    incr position
  }
}

# ORDER BY CLOCK LEAF
# After the clock tree is built, each chain's flops are grouped by the net at
# their CLK pin, so that most shifts stay on one leaf and need no hold delay.

# The cell whose output reaches the pin through buffers alone.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Buffers left driving nothing go, back to the first cell that is not one.
proc remove_idle_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc check_chain_order {chain flops} {
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[scan_source [$flop findITerm SI]] ne $previous} {
      utl::error FLW 925 "Chain $chain: [$flop getName] does not shift from [$previous getName]."
    }
  }
}

proc chain_measures {flops} {
  set changes 0
  set length 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr changes
    }
    lassign [$previous getLocation] x0 y0
    lassign [$flop getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $changes $length]
}

# Items given as {item x y}, each next the nearest to the one before.
proc nearest_tour {points start} {
  lassign $start x y
  set tour {}
  while {[llength $points] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $points $best] item x y
    lappend tour $item
    set points [lreplace $points $best $best]
  }
  return $tour
}

# The chain's entry, first and last flop stay. The other flops go by leaf,
# the first flop's leaf first and the last flop's leaf last, the rest each
# to the nearest centroid, and within a leaf each to the nearest flop. On
# the tree of run close1, serpentines of leaves and flops made 18% more scan
# wire than these tours. Each moved SI is connected straight to its new QN,
# so every stage stays one inversion. The placed order is kept beside the
# file and read again when the stage runs a second time.
proc reorder_by_leaf {order_file} {
  set block [ord::get_db_block]
  set placed_file "[file rootname $order_file]_placed.tsv"
  if {![file exists $placed_file]} {
    file copy $order_file $placed_file
  }
  set channel [open $placed_file]
  set header [gets $channel]
  set chains {}
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position kind name
    dict lappend chains $chain [list $position $kind $name]
  }
  close $channel

  set before {0 0}
  set after {0 0}
  set moved 0
  set removed 0
  set rows {}
  dict for {chain entries} $chains {
    set fixed {}
    set flops {}
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry position kind name
      if {$kind eq "flop"} {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
          utl::error FLW 926 "Chain $chain: no flop $name."
        }
        lappend flops $flop
      } elseif {[llength $flops] == 0} {
        lappend fixed [list $chain $position $kind $name]
      } else {
        utl::error FLW 926 "Chain $chain: $kind $name follows its flops."
      }
    }
    check_chain_order $chain $flops
    set before [lmap total $before value [chain_measures $flops] {expr {$total + $value}}]

    set ordered $flops
    if {[llength $flops] > 3} {
      set first [lindex $flops 0]
      set last [lindex $flops end]
      set members {}
      foreach flop [lrange $flops 1 end-1] {
        dict lappend members [[$flop findITerm CLK] getNet] $flop
      }
      set first_leaf [[$first findITerm CLK] getNet]
      set last_leaf [[$last findITerm CLK] getNet]
      set points {}
      dict for {leaf group} $members {
        set x 0
        set y 0
        foreach flop $group {
          lassign [$flop getLocation] flop_x flop_y
          incr x $flop_x
          incr y $flop_y
        }
        set centroid($leaf) [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
          lappend points [list $leaf {*}$centroid($leaf)]
        }
      }
      set leaves [nearest_tour $points [$first getLocation]]
      if {[dict exists $members $first_leaf]} {
        set leaves [linsert $leaves 0 $first_leaf]
      }
      if {$last_leaf ne $first_leaf && [dict exists $members $last_leaf]} {
        lappend leaves $last_leaf
      }

      set ordered [list $first]
      foreach leaf $leaves {
        set points {}
        foreach flop [dict get $members $leaf] {
          lappend points [list $flop {*}[$flop getLocation]]
        }
        lappend ordered {*}[nearest_tour $points [[lindex $ordered end] getLocation]]
      }
      lappend ordered $last
      array unset centroid

      # Reconnect
      foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        set successor($previous) $flop
      }
      foreach previous [lrange $ordered 0 end-1] flop [lrange $ordered 1 end] {
        if {$successor($previous) eq $flop} continue
        set input [$flop findITerm SI]
        set old [$input getNet]
        $input disconnect
        incr removed [remove_idle_buffers $old]
        $input connect [[$previous findITerm QN] getNet]
        incr moved
      }
      array unset successor
      check_chain_order $chain $ordered
    }
    set after [lmap total $after value [chain_measures $ordered] {expr {$total + $value}}]

    set position [expr {[llength $fixed] ? [lindex $fixed end 1] + 1 : 0}]
    foreach row $fixed {
      lappend rows [join $row "\t"]
    }
    foreach flop $ordered {
      lappend rows [join [list $chain $position flop [$flop getName]] "\t"]
      incr position
    }
  }

  set channel [open $order_file w]
  puts $channel $header
  puts $channel [join $rows "\n"]
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 927 [format "Scan chains by clock leaf: %d hops moved, leaf changes %d to %d, hop length %.0f to %.0f um, %d idle buffers removed." \
    $moved [lindex $before 0] [lindex $after 0] [expr {[lindex $before 1] / double($dbu)}] \
    [expr {[lindex $after 1] / double($dbu)}] $removed]
}
