package require json

set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)
set signoff_report $::env(VIEWS_SIGNOFF_REPORT)
set listing [expr {[info exists ::env(VIEWS_LISTING)] ? $::env(VIEWS_LISTING) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms asap7]

# A view's clock insertion is the midpoint of its shortest and longest clock
# tree paths, which the flow aims the top's tile taps at. It may stand this
# far from sign-off's mean register arrival, taken at the pin, in ps. The two
# model the pin differently: sign-off drives it from a BUFx2 whose delay to
# the port takes in part of the pin's wire, and the view has no driver. On
# the tile's correct views that leaves up to 5.2 ps at FF, while views
# written with an ideal clock edge stood 9 ps or more apart.
set insertion_tolerance 6.0

# LEVELS
# The pin plan repeats flow/LEVEL/pins.tcl as base names of ports with their
# edge and layers. The first entry that names a port, or *, binds it. Ports
# that have no arc in the views stand under without_arcs, and inputs that
# have no hold relation under without_hold, each by its full or base name
# with its reason. The netlist is linked against the LEF of the macros that
# it holds.
set plans {
  mlp_tile {
    corners {slow typical fast}
    clocks {clk}
    pins {* {west {M4 M6}}}
    without_arcs {}
    without_hold {}
    macros {}
  }
  mlp_top {
    corners {slow typical fast}
    clocks {clk aclk}
    pins {{scan_en scan_in scan_out} {south {M5 M7}} * {west {M4 M6}}}
    without_arcs {
      s_axi_bresp[0] "tied low, since OKAY and SLVERR both have bit 0 low"
      s_axi_rresp[0] "tied low, since OKAY and SLVERR both have bit 0 low"
    }
    without_hold {
      rst_n "asynchronous, reaches only its synchronizer, hold false path in the constraints"
      aresetn "asynchronous, reaches only its synchronizer, hold false path in the constraints"
    }
    macros {PLATFORM/lef/fakeregfile_128x64.lef VIEWS/mlp_tile/mlp_tile.lef}
  }
}
set signoff_corners {slow SS typical TT fast FF}
set arc_kinds {
  setup setup
  hold hold
  {Reg Clk to Q} clock-to-output
  combinational combinational
  {min clock tree path} clock-tree-min
  {max clock tree path} clock-tree-max
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc base_name {port} {
  regsub {\[[0-9]+\]$} $port {} base
  return $base
}

# Runs of bits under one base name, as in weight[95:0].
proc group_name {base bits} {
  set indexes {}
  foreach bit $bits {
    if {[regexp {\[([0-9]+)\]$} $bit -> index]} {
      lappend indexes $index
    }
  }
  if {[llength $indexes] == 0} {
    return $base
  }
  set indexes [lsort -integer $indexes]
  return "$base\[[lindex $indexes end]:[lindex $indexes 0]\]"
}

proc limited {names} {
  set names [lsort -dictionary $names]
  if {[llength $names] > 8} {
    return "[join [lrange $names 0 7] {, }] and [expr {[llength $names] - 8}] more"
  }
  return [join $names {, }]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc check_views {} {
  global level views signoff_report listing platform insertion_tolerance plans signoff_corners arc_kinds

  if {![dict exists $plans $level]} {
    fail "no pin plan for the level $level"
    return
  }
  set plan [dict get $plans $level]
  set corners [dict get $plan corners]
  set clocks [dict get $plan clocks]
  set folder [file join $views $level]

  # FILES
  set lef [file join $folder $level.lef]
  set netlist [file join $folder $level.v]
  set files [list $lef $netlist]
  foreach corner $corners {
    lappend files [file join $folder ${level}_$corner.lib]
  }
  lappend files $signoff_report
  set missing {}
  foreach path $files {
    if {![file isfile $path] || [file size $path] == 0} {
      lappend missing $path
    }
  }
  foreach path [glob -nocomplain -directory $folder ${level}_*.lib] {
    set corner [string range [file rootname [file tail $path]] [string length ${level}_] end]
    if {$corner ni $corners} {
      fail "$path is a view of the corner $corner, which the plan of $level does not name"
    }
  }
  if {[llength $missing] > 0} {
    foreach path $missing {
      fail "missing or empty file $path"
    }
    return
  }

  # NETLIST
  # The cells' LEF is enough to link the netlist, whose ports are all that is
  # read from it, so their Liberty is left out.
  suppress_message ORD 2011
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro [dict get $plan macros] {
    set macro [string map [list PLATFORM $platform VIEWS $views] $macro]
    if {![file isfile $macro]} {
      fail "missing file $macro, which the netlist needs"
      return
    }
    read_lef $macro
  }
  read_verilog $netlist
  link_design $level
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  puts "netlist $netlist: [dict size $ports] ports"

  # LEF
  read_lef $lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$lef holds no macro $level"
    return
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "lef %s: %.3f x %.3f um, %d pins" $lef [expr {double($width) / $dbu}] \
    [expr {double($height) / $dbu}] [llength [$master getMTerms]]]
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set edges {}
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          fail "pin $name has a shape without a layer"
          continue
        }
        if {[$layer getType] ne "ROUTING"} continue
        lappend layers [$layer getName]
        if {[$box xMin] <= 0} { lappend edges west }
        if {[$box xMax] >= $width} { lappend edges east }
        if {[$box yMin] <= 0} { lappend edges south }
        if {[$box yMax] >= $height} { lappend edges north }
      }
    }
    set record [dict create edges [lsort -unique $edges] layers [lsort -unique $layers]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [dict merge $record [dict create use [$mterm getSigType]]]
    } else {
      dict set pins $name $record
    }
  }

  # PINS AGAINST PORTS
  set without_pin {}
  dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
      lappend without_pin $port
    }
  }
  set without_port {}
  dict for {pin record} $pins {
    if {![dict exists $ports $pin]} {
      lappend without_port $pin
    }
  }
  if {[llength $without_pin] > 0} {
    fail "[llength $without_pin] netlist ports without a LEF pin: [limited $without_pin]"
  }
  if {[llength $without_port] > 0} {
    fail "[llength $without_port] LEF pins without a netlist port: [limited $without_port]"
  }
  foreach use {POWER GROUND} {
    if {[llength [dict filter $supplies script {name record} {expr {[dict get $record use] eq $use}}]] == 0} {
      fail "the LEF has no $use pin"
    }
  }

  # EDGES AND LAYERS
  set plan_pins [dict get $plan pins]
  set misplaced {}
  dict for {pin record} $pins {
    set base [base_name $pin]
    foreach {names expected} $plan_pins {
      if {$names eq "*" || $base in $names} break
    }
    lassign $expected edge layers
    set found_edges [dict get $record edges]
    set found_layers [dict get $record layers]
    if {$found_edges ne [list $edge]} {
      lappend misplaced "$pin on [expr {[llength $found_edges] ? [join $found_edges +] : {no edge}}], not $edge"
    }
    foreach layer $found_layers {
      if {$layer ni $layers} {
        lappend misplaced "$pin on $layer, not [join $layers { or }]"
      }
    }
    if {[llength $found_layers] == 0} {
      lappend misplaced "$pin has no routing shape"
    }
  }
  foreach line $misplaced {
    fail "pin $line"
  }

  # LIBERTY
  set arcs {}
  set signatures {}
  foreach corner $corners {
    set path [file join $folder ${level}_$corner.lib]
    read_liberty $path
    set library [sta::find_liberty ${level}_$corner]
    if {$library eq "NULL"} {
      fail "$path holds no library ${level}_$corner"
      return
    }
    set cell [$library find_liberty_cell $level]
    if {$cell eq "NULL"} {
      fail "$path holds no cell $level"
      return
    }
    set names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [[$members next] name]
        }
        $members finish
      } else {
        lappend names [$port name]
      }
    }
    $iterator finish
    set absent {}
    dict for {port direction} $ports {
      if {$port ni $names} {
        lappend absent $port
      }
    }
    if {[llength $absent] > 0} {
      fail "[llength $absent] netlist ports are not in the $corner Liberty: [limited $absent]"
    }
    # The views are written from the database, whose supply ports become
    # plain Liberty pins without arcs. The netlist has no supply ports.
    foreach name $names {
      if {[dict exists $supplies $name]} {
        dict set supplies $name liberty [expr {[dict exists $supplies $name liberty] ? "[dict get $supplies $name liberty] $corner" : $corner}]
      } elseif {![dict exists $ports $name]} {
        fail "$corner Liberty port $name is not a netlist port"
      }
    }
    set signature {}
    foreach set [$cell timing_arc_sets] {
      set role [$set role]
      if {![dict exists $arc_kinds $role]} {
        fail "$corner Liberty has an arc of the role '$role', which a written model should not hold"
        continue
      }
      set kind [dict get $arc_kinds $role]
      set from [$set from]
      set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
      set to_name [[$set to] name]
      set edges [lsort -unique [lmap arc [$set timing_arcs] {$arc from_edge_name}]]
      set label [expr {$from_name eq "" ? $kind : "$kind $from_name [join $edges /]"}]
      dict lappend arcs [list $corner $to_name] $kind $label
      if {$from_name ne "" && $kind eq "combinational"} {
        dict lappend arcs [list $corner $from_name] $kind "$kind to $to_name"
      } elseif {$from_name ne ""} {
        dict lappend arcs [list $corner $from_name] clock-of-$kind "$kind to $to_name"
      }
      lappend signature "$from_name>$to_name $role [join $edges /]"
    }
    dict set signatures $corner [lsort $signature]
    puts "liberty $path: [llength $names] ports, [llength $signature] arc sets"
  }

  # ARCS AT EVERY PORT
  # Every input goes into a register and every output comes from one, so an
  # input needs setup and hold, an output clock-to-output, and a clock its
  # clock tree paths, unless the port is listed with its reason.
  set without_arcs [dict get $plan without_arcs]
  set without_hold [dict get $plan without_hold]
  set names [concat [dict keys $ports] [lmap port [dict keys $ports] {base_name $port}]]
  foreach name [concat [dict keys $without_arcs] [dict keys $without_hold]] {
    if {$name ni $names} {
      fail "$name is listed without arcs or hold, but the netlist has no such port"
    }
  }
  foreach corner $corners {
    dict for {port direction} $ports {
      set found [expr {[dict exists $arcs [list $corner $port]] ? [dict get $arcs [list $corner $port]] : {}}]
      set kinds [lsort -unique [dict keys $found]]
      if {[dict exists $without_arcs $port] || [dict exists $without_arcs [base_name $port]]} {
        if {[llength $found] > 0} {
          fail "$port is listed as without arcs, but the $corner view gives it [join $kinds {, }]"
        }
        continue
      }
      set hold_free [expr {[dict exists $without_hold $port] || [dict exists $without_hold [base_name $port]]}]
      if {$hold_free && "hold" in $kinds} {
        fail "$port is listed as without hold, but the $corner view gives it a hold arc"
      }
      if {$port in $clocks} {
        set needed {clock-tree-min clock-tree-max}
      } elseif {$direction eq "input"} {
        set needed [expr {"combinational" in $kinds ? {combinational} : ($hold_free ? {setup} : {setup hold})}]
      } else {
        set needed [expr {"combinational" in $kinds ? {combinational} : {clock-to-output}}]
      }
      set lacking {}
      foreach kind $needed {
        if {$kind ni $kinds} {
          lappend lacking $kind
        }
      }
      if {[llength $found] == 0} {
        fail "$port has no arc in the $corner view"
      } elseif {[llength $lacking] > 0} {
        fail "$port has no [join $lacking { or }] arc in the $corner view"
      }
    }
  }
  foreach corner [lrange $corners 1 end] {
    set first [lindex $corners 0]
    set only_first {}
    set only_here {}
    foreach arc [dict get $signatures $first] {
      if {$arc ni [dict get $signatures $corner]} { lappend only_first $arc }
    }
    foreach arc [dict get $signatures $corner] {
      if {$arc ni [dict get $signatures $first]} { lappend only_here $arc }
    }
    if {[llength $only_first] > 0} {
      fail "[llength $only_first] arcs of the $first view are not in the $corner view: [limited $only_first]"
    }
    if {[llength $only_here] > 0} {
      fail "[llength $only_here] arcs of the $corner view are not in the $first view: [limited $only_here]"
    }
  }

  # CLOCK INSERTION
  # The reader gives arcs but not their values, so the clock tree paths are
  # read from the text and counted against the arcs that the reader found.
  # Sign-off's mean counts from the input of the driving cell that its
  # constraints put on the clock port, and the views from the pin, so the
  # port's own delay is taken off the mean. Sign-off's path reports give that
  # delay on their "CLOCK (in)" lines, early and late, and the mean is taken
  # midway between them as sign-off takes it at the registers.
  set figures [dict get [json::json2dict [read_file $signoff_report]] figures]
  set timing [file join [file dirname $signoff_report] timing func]
  set insertions {}
  foreach corner $corners {
    set path [file join $folder ${level}_$corner.lib]
    set text [read_file $path]
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
      fail "$path gives no time unit of 1ps or 1ns"
      continue
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    foreach clock $clocks {
      set start [string first "pin(\"$clock\")" $text]
      if {$start < 0} {
        fail "$path has no pin group for the clock $clock"
        continue
      }
      set end [string first "pin(" $text [expr {$start + 1}]]
      set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
      set values {}
      foreach {match sense side value} [regexp -all -inline \
        {timing_sense\s*:\s*(\w+)\s*;\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)} $group] {
        if {$sense eq "positive_unate"} {
          dict lappend values $side [expr {$value * $scale}]
        }
      }
      set counted [llength [lmap {kind label} [dict get $arcs [list $corner $clock]] {
        if {$kind ni {clock-tree-min clock-tree-max}} continue
        set kind
      }]]
      set text_count [llength [regexp -all -inline {_clock_tree_path} $group]]
      if {$text_count != $counted} {
        fail "$clock at $corner: the text holds $text_count clock tree paths and the reader $counted"
        continue
      }
      if {![dict exists $values min] || ![dict exists $values max] \
        || [llength [dict get $values min]] != 1 || [llength [dict get $values max]] != 1} {
        fail "$clock at $corner: no single rising min and max clock tree path"
        continue
      }
      set shortest [dict get $values min]
      set longest [dict get $values max]
      set insertion [expr {($shortest + $longest) / 2.0}]
      # Sign-off's functional mode
      set figure clock_arrival_${clock}_func_[dict get $signoff_corners $corner]_ns
      if {![dict exists $figures $figure]} {
        fail "$signoff_report has no figure $figure"
        continue
      }
      set delays {}
      foreach report {setup.rpt hold.rpt} {
        set report [file join $timing [dict get $signoff_corners $corner] $report]
        if {![file isfile $report]} {
          fail "missing file $report"
          continue
        }
        foreach {line delay} [regexp -all -inline -line \
          [format {^\s*\d+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+ \^ %s \(in\)$} $clock] [read_file $report]] {
          lappend delays [expr {$delay * 1000.0}]
        }
      }
      if {[llength $delays] == 0} {
        fail "sign-off's path reports at [dict get $signoff_corners $corner] give no rising '$clock (in)' line"
        continue
      }
      set port_delay [expr {([tcl::mathfunc::min {*}$delays] + [tcl::mathfunc::max {*}$delays]) / 2.0}]
      set mean [expr {[dict get $figures $figure] * 1000.0}]
      set at_pin [expr {$mean - $port_delay}]
      set apart [expr {$insertion - $at_pin}]
      lappend insertions [format "%s %s: view %.1f ps (%.1f to %.1f); sign-off mean %.1f less %.1f at the port, %.1f ps; %+.1f ps" \
        $clock $corner $insertion $shortest $longest $mean $port_delay $at_pin $apart]
      if {abs($apart) > $insertion_tolerance} {
        fail [format "%s at %s: the view's insertion %.1f ps is %.1f ps from sign-off's register mean at the pin, %.1f ps (at most %.1f)" \
          $clock $corner $insertion [expr {abs($apart)}] $at_pin $insertion_tolerance]
      }
    }
  }

  # REPORT
  set groups {}
  dict for {pin record} $pins {
    dict lappend groups [base_name $pin] $pin
  }
  puts "pins by group, with edge, layers and arc kinds at [join $corners {, }]:"
  foreach base [lsort -dictionary [dict keys $groups]] {
    set bits [dict get $groups $base]
    set edges {}
    set layer_counts {}
    foreach bit $bits {
      lappend edges {*}[dict get $pins $bit edges]
      foreach layer [dict get $pins $bit layers] {
        dict incr layer_counts $layer
      }
    }
    set layer_text [join [lmap {layer count} $layer_counts {format "%s %d" $layer $count}] {, }]
    set kinds {}
    set clocked {}
    foreach corner $corners {
      foreach bit $bits {
        if {![dict exists $arcs [list $corner $bit]]} continue
        foreach {kind label} [dict get $arcs [list $corner $bit]] {
          if {[string match clock-of-* $kind]} {
            if {$corner eq [lindex $corners 0]} {
              dict incr clocked [string range $kind 9 end]
            }
          } elseif {[string match clock-tree-* $kind]} {
            lappend kinds "clock tree paths"
          } else {
            lappend kinds $kind
          }
        }
      }
    }
    set kinds [lsort -unique $kinds]
    if {[dict size $clocked] > 0} {
      lappend kinds "clock of [join [lmap {kind count} $clocked {string cat "$count $kind"}] {, }]"
    }
    if {[dict exists [dict get $plan without_arcs] $base]} {
      set kinds [list "none ([dict get $plan without_arcs $base])"]
    }
    puts [format "  %-24s %3d %-6s %-7s %-18s %s" [group_name $base $bits] [llength $bits] \
      [dict get $ports [lindex $bits 0]] [join [lsort -unique $edges] +] $layer_text [join $kinds {, }]]
  }
  dict for {name record} $supplies {
    set liberty [expr {[dict exists $record liberty] ? "a plain pin without arcs in the [join [dict get $record liberty] {, }] views" : "not in the Liberty views"}]
    puts [format "  %-24s %3d %-6s %-7s %-18s supply, no netlist port, %s" $name 1 [string tolower [dict get $record use]] \
      [expr {[llength [dict get $record edges]] ? [join [dict get $record edges] +] : "inside"}] [join [dict get $record layers] {, }] $liberty]
  }
  puts "clock insertion against sign-off ($signoff_report, tolerance $insertion_tolerance ps):"
  foreach line $insertions {
    puts "  $line"
  }

  # LISTING
  if {$listing ne ""} {
    set channel [open $listing w]
    puts $channel "# pin direction edge layers [join [lmap corner $corners {string cat arcs_$corner}] { }]"
    foreach pin [lsort -dictionary [dict keys $pins]] {
      set fields [list $pin [dict get $ports $pin] [join [dict get $pins $pin edges] +] [join [dict get $pins $pin layers] +]]
      foreach corner $corners {
        set labels {}
        set clocked {}
        if {[dict exists $arcs [list $corner $pin]]} {
          foreach {kind label} [dict get $arcs [list $corner $pin]] {
            if {[string match clock-of-* $kind]} {
              dict incr clocked [string range $kind 9 end]
            } else {
              lappend labels $label
            }
          }
        }
        dict for {kind count} $clocked {
          lappend labels "clock of $count $kind"
        }
        lappend fields [expr {[llength $labels] ? [join $labels {; }] : "none"}]
      }
      puts $channel [join $fields "\t"]
    }
    close $channel
  }
}

if {[catch check_views message]} {
  fail "the check stopped: $message"
}
foreach line $failures {
  puts "VIEWS FAIL $level: $line"
}
if {[llength $failures] > 0} {
  puts "VIEWS FAIL $level"
  exit 1
}
puts "VIEWS PASS $level"
exit 0
