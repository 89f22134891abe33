source $::env(SCRIPTS_DIR)/load.tcl

# CORNERS
# Sign-off reports power at the typical corner, so its libraries are read
# beside the timing corners, and every check below covers it as well.
set power_corner typical
if {$power_corner ni $::env(CORNERS)} {
  lappend ::env(CORNERS) $power_corner
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Read before the SDC, whose port budgets count from the register nearest
# the mean clock arrival. Picked on unextracted wires, that register lay
# 12.7 ps from sign-off's at SS on the top.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# MODE
# Cells are judged in sign-off's functional mode. The flow's SDC leaves
# scan_en free and so times the shift paths too, but it gives the top's scan
# ports no outside budget, where the functional mode gives them 40% of the
# period: a first version judged in the flow's mode took four of the top's
# scan_out paths to -42 ps at SS in sign-off. The functional mode covers the
# shift mode as well, since the scan flops' SI checks in the library hold
# whatever scan_en is, and shift runs the same paths at 100 MHz with port
# budgets no tighter. A cell that the functional mode does not time, such
# as the scan_en tree, keeps its flavour.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# MARGINS
# The flow's repair margins. An endpoint already under a margin before
# recovery may not lose any slack.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} { return $flavour }
  return ""
}

# VT MIX
# Counted as scripts/vt_mix.tcl counts: core cells by library suffix,
# without taps, fill and decaps.
proc vt_mix {} {
  set mix [dict create L {0 0.0} R {0 0.0} SL {0 0.0}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    set flavour [flavour $name]
    if {$flavour eq ""} { utl::error FLW 1101 "Leakage recovery: $name has no known threshold flavour." }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    lassign [dict get $mix $flavour] count area
    dict set mix $flavour [list [incr count] [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
  }
  return $mix
}

# LEAKAGE
# Leakage of every instance at the power corner, by flavour; macros and
# cells of other libraries are summed apart.
proc leakage {scene} {
  set sums [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
  foreach cell [get_cells *] {
    set flavour [flavour [get_property $cell ref_name]]
    if {$flavour eq ""} { set flavour other }
    dict set sums $flavour [expr {[dict get $sums $flavour] + [lindex [sta::instance_power $cell [sta::find_scene $scene]] 2]}]
  }
  return $sums
}

# TIMING
proc timing_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set figures $scene $side [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  return $figures
}

# Endpoints under a margin, with the worst slack over all corners. The
# timer frees its paths at the next search, so the cells of each path are
# read here, by name, from the launch clock to the endpoint's own cell.
proc endpoints_under {side margin} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [get_full_name [[$end vertex] pin]]
    set slack [get_property $end slack]
    if {[dict exists $found $pin] && $slack >= [lindex [dict get $found $pin] 0]} continue
    set cells {}
    foreach path_pin [concat [[$end path] pins] [list [[$end vertex] pin]]] {
      set iterm [sta::sta_to_db_pin $path_pin]
      if {$iterm ne "NULL"} { dict set cells [[$iterm getInst] getName] 1 }
    }
    dict set found $pin [list $slack [dict keys $cells]]
  }
  return $found
}

# ELECTRICAL
# A swap changes no net's fanout, so slew and capacitance are judged: the
# misses may not grow, and the worst pin's room may not fall under 10% of
# its limit, or under its room before where that was less. Without that
# floor the first run on the top took a data pin to 317.8 ps of slew at SS
# against the limit of 320.
set electrical_names {slew capacitance}
proc electrical_figures {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]]
}

proc electrical_clean {figures} {
  foreach after $figures before $::before_electrical index {0 1 2 3} {
    if {$index < 2 && $after > $before} { return 0 }
    if {$index >= 2 && $after < min(0.1, $before) - 1e-6} { return 0 }
  }
  return 1
}

# Endpoints that a swap took under their floor: the margin, or the slack
# before recovery where that was lower.
proc regressions {} {
  set found {}
  foreach {side margin} [list max $::setup_margin min $::hold_margin] {
    dict for {pin entry} [endpoints_under $side $margin] {
      lassign $entry slack cells
      set floor $margin
      if {[dict exists $::baseline $side $pin]} { set floor [expr {min($margin, [dict get $::baseline $side $pin])}] }
      if {$slack < $floor - 0.001} { lappend found [list $side $pin $slack $cells] }
    }
  }
  return $found
}

set before_time [timing_figures]
set before_mix [vt_mix]
set before_leakage [leakage $power_corner]
set before_electrical [electrical_figures]
set baseline [dict create max {} min {}]
foreach {side margin} [list max $setup_margin min $hold_margin] {
  dict for {pin entry} [endpoints_under $side $margin] {
    dict set baseline $side $pin [lindex $entry 0]
  }
  utl::info FLW 1102 [format "Leakage recovery: %d endpoints under the %s margin of %s ps before recovery." \
    [dict size [dict get $baseline $side]] [dict get {max setup min hold} $side] $margin]
}

# FOOTPRINTS
# The flavours of a cell share their layout in ASAP7, so swapMaster keeps
# every wire. Each pair of masters is compared before its first swap: size,
# site, each pin's name, type and shapes, and the obstructions. The LEF
# draws each flavour's threshold implant as an obstruction (RVTN, LVTN and
# so on), which the router never sees, so implant layers are left out.
proc box_list {boxes} {
  set result {}
  foreach box $boxes {
    if {[$box isVia]} {
      set layer [[$box getTechVia] getName]
    } elseif {[[$box getTechLayer] getType] eq "IMPLANT"} {
      continue
    } else {
      set layer [[$box getTechLayer] getName]
    }
    lappend result [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $result]
}

proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[box_list [$mpin getGeometry]]
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [lsort -index 0 $pins] [box_list [$master getObstructions]]]
}

set ::next_masters {}
proc next_master {master} {
  set name [$master getName]
  if {![dict exists $::next_masters $name]} {
    set next NULL
    if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
      set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]]
      if {$candidate ne "NULL" && [footprint $candidate] eq [footprint $master]} {
        set next $candidate
      } elseif {$candidate ne "NULL"} {
        utl::warn FLW 1103 "Leakage recovery: [$candidate getName] differs from $name in its layout and is not used."
      }
    }
    dict set ::next_masters $name $next
  }
  return [dict get $::next_masters $name]
}

# CANDIDATES
# Clock-tree cells keep their flavour, and so do the cells on port paths.
# Their arcs make the level's timing view, by which the top times each
# tile. And sign-off picks the register that the port budgets count from at
# each corner alone, where this session picks one for all three corners
# (0.9 ps apart at SS on the recovered top). A first version that swapped
# them took an input path of the top to -1.7 ps in sign-off. Ports held
# constant by the mode, such as scan_en, start no port path.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_sources && [sta::pin_sim_logic_value [sta::find_pin $name]] ni {0 1}} { lappend inputs $port }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# Cells kept by reason, with their leakage in nW.
set kept {}
foreach reason {RVT fixed {clock tree} {port path} {no match}} {
  dict set kept $reason {0 0.0}
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [sta::find_instance [$inst getName]]
  if {[$master getType] ne "CORE" || $cell eq "NULL" || [$cell liberty_cell] eq "NULL"} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set clock 1 }
  }
  if {[flavour [$master getName]] eq "R"} {
    set reason RVT
  } elseif {[$inst isFixed] || [$inst isDoNotTouch]} {
    set reason fixed
  } elseif {$clock} {
    set reason {clock tree}
  } elseif {[dict exists $port_cells [get_full_name $cell]]} {
    set reason {port path}
  } elseif {[next_master $master] eq "NULL"} {
    set reason {no match}
  } else {
    set reason ""
  }
  set leakage [lindex [sta::instance_power $cell [sta::find_scene $power_corner]] 2]
  if {$reason ne ""} {
    lassign [dict get $kept $reason] count sum
    dict set kept $reason [list [incr count] [expr {$sum + $leakage * 1e9}]]
    continue
  }
  # In ASAP7 at the typical corner each step up cuts a cell's leakage about
  # tenfold (INVx1: 2.9 nW SLVT, 0.28 nW LVT, 0.029 nW RVT), so the saving
  # of a step is ordered by the cell's present leakage.
  dict set candidates [$inst getName] $leakage
}
set kept_text [join [lmap {reason entry} $kept { format "%s %d (%.1f nW)" $reason {*}$entry }] ", "]
utl::info FLW 1104 "Leakage recovery: [dict size $candidates] candidate cells; kept as they are: $kept_text."

# SETUP ROOM
# A cell's room is the worst setup slack on its pins. A step up slows a cell
# by about a quarter (SLVT to LVT) or a third (LVT to RVT) of its delay at
# SS, so a cell is offered only when half its delay fits within its room
# above the margin; the timer then judges every batch.
proc arrival {pin} {
  set latest -1e30
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && $value > $latest && $value < 1e20} { set latest $value }
  }
  return $latest
}

proc setup_room {name} {
  set inst [[ord::get_db_block] findInst $name]
  set room 1e30
  set inputs -1e30
  set outputs -1e30
  set clock -1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $room} { set room $slack }
    if {[$iterm isOutputSignal]} {
      set outputs [expr {max($outputs, [arrival $pin])}]
    } elseif {[sta::is_clock $pin]} {
      set clock [arrival $pin]
    } else {
      set inputs [expr {max($inputs, [arrival $pin])}]
    }
  }
  if {$clock > -1e30} { set inputs $clock }
  set delay 0.0
  if {$outputs > -1e30 && $inputs > -1e30} { set delay [expr {max(0.0, $outputs - $inputs)}] }
  return [list $room $delay]
}

# BATCHES
# Swaps go in batches of LEAKAGE_BATCH cells, largest saving first, and the
# timer checks each batch. Where an endpoint fell under its floor, the cells
# of the batch on its path, or on a net of that path's cells (their input
# pins load it, and registers share clock leaves), go back; a batch whose
# misses that finds no cell for goes back whole and is tried again in
# halves. Slew and capacitance misses may not grow either.
proc swap_cells {names} {
  set swapped {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set old [$inst getMaster]
    if {![$inst swapMaster [next_master $old]]} { utl::error FLW 1105 "Leakage recovery: swapMaster failed on $name." }
    dict set swapped $name $old
  }
  return $swapped
}

proc undo_cells {swapped names} {
  foreach name $names {
    [[ord::get_db_block] findInst $name] swapMaster [dict get $swapped $name]
    set swapped [dict remove $swapped $name]
  }
  return $swapped
}

proc path_culprits {swapped cells} {
  set culprits {}
  foreach name $cells {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {[dict exists $swapped $load_name]} { dict set culprits $load_name 1 }
      }
    }
  }
  return [dict keys $culprits]
}

proc clean {} {
  return [expr {![llength [regressions]] && [electrical_clean [electrical_figures]]}]
}

# Returns the names of the cells that stay swapped.
proc try_batch {names} {
  set swapped [swap_cells $names]
  for {set round 0} {$round < 5 && [dict size $swapped]} {incr round} {
    set misses [regressions]
    if {![llength $misses]} break
    set culprits {}
    foreach miss $misses {
      lappend culprits {*}[path_culprits $swapped [lindex $miss 3]]
    }
    set culprits [lsort -unique $culprits]
    if {![llength $culprits]} break
    set swapped [undo_cells $swapped $culprits]
    lappend ::failed {*}$culprits
  }
  if {[clean]} { return [dict keys $swapped] }
  set swapped [undo_cells $swapped [dict keys $swapped]]
  if {[llength $names] == 1} {
    lappend ::failed {*}$names
    return {}
  }
  set half [expr {[llength $names] / 2}]
  return [concat [try_batch [lrange $names 0 [expr {$half - 1}]]] [try_batch [lrange $names $half end]]]
}

# PASSES
# Each pass offers every candidate one step up (SLVT to LVT, LVT to RVT).
# A cell that went back twice is no longer offered.
set steps [dict create SL-L 0 L-R 0]
set failed {}
set retried {}
set dropped {}
set untimed {}
set start [clock seconds]
for {set pass 1} {$pass <= 4} {incr pass} {
  set offered {}
  set short 0
  dict for {name saving} $candidates {
    if {[dict exists $dropped $name]} continue
    set master [[$block findInst $name] getMaster]
    if {[next_master $master] eq "NULL"} continue
    lassign [setup_room $name] room delay
    if {$room >= 1e30} {
      dict set untimed $name 1
      continue
    }
    if {$room - 0.5 * $delay < $setup_margin} {
      incr short
      continue
    }
    lappend offered [list $name $saving]
  }
  set offered [lmap entry [lsort -real -decreasing -index 1 $offered] { lindex $entry 0 }]
  utl::info FLW 1106 "Leakage recovery pass $pass: [llength $offered] cells offered, $short without setup room."
  if {![llength $offered]} break
  set done 0
  for {set index 0} {$index < [llength $offered]} {incr index $::env(LEAKAGE_BATCH)} {
    set batch [lrange $offered $index [expr {$index + $::env(LEAKAGE_BATCH) - 1}]]
    set flavours [lmap name $batch { flavour [[[$block findInst $name] getMaster] getName] }]
    set failed {}
    set kept_swaps [try_batch $batch]
    foreach name $kept_swaps flavour [lmap name $kept_swaps { lindex $flavours [lsearch -exact $batch $name] }] {
      dict incr steps [dict get {SL SL-L L L-R} $flavour]
      # Later passes order by the leakage left after the step.
      dict set candidates $name [expr {[dict get $candidates $name] / 10.0}]
    }
    foreach name $failed {
      if {[dict exists $::retried $name]} { dict set dropped $name 1 }
      dict set ::retried $name 1
    }
    incr done [llength $kept_swaps]
    utl::info FLW 1107 [format "Leakage recovery pass %d batch %d: %d of %d swapped, worst setup %.1f ps, worst hold %.1f ps." \
      $pass [expr {$index / $::env(LEAKAGE_BATCH) + 1}] [llength $kept_swaps] [llength $batch] \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  utl::info FLW 1108 "Leakage recovery pass $pass: $done cells swapped in [expr {[clock seconds] - $start}] s."
  if {!$done} break
}

# FINAL CHECK
set misses [regressions]
if {[llength $misses]} {
  utl::error FLW 1109 "Leakage recovery left [llength $misses] endpoints under their floor: [lrange $misses 0 4]"
}
set after_electrical [electrical_figures]
if {![electrical_clean $after_electrical]} {
  utl::error FLW 1110 "Leakage recovery: slew and capacitance misses and room $after_electrical, $before_electrical before."
}

# REQUIREMENT
# Whatever the margins, every corner must still meet setup and hold, or miss
# by no more than before. The budgets keep the register picked at the start.
# Swapped registers load the clock leaves differently and move the mean
# clock arrival by hundredths of a ps, so sign-off's pick can change: on the
# tile the worst hold at FF, on an input path whose cells were all kept,
# went from 11.44 to 11.24 ps in sign-off.
set after_time [timing_figures]
dict for {scene sides} $after_time {
  dict for {side figures} $sides {
    set before [lindex [dict get $before_time $scene $side] 0]
    set after [lindex $figures 0]
    if {$after < min(0.0, $before) - 0.001} {
      utl::error FLW 1111 [format "Leakage recovery: %s slack at %s is %.2f ps, %.2f ps before." \
        [dict get {max setup min hold} $side] $scene $after $before]
    }
  }
}

# REPORT
set after_mix [vt_mix]
set after_leakage [leakage $power_corner]
proc mix_rows {mix} {
  set cells 0
  set area 0.0
  dict for {flavour entry} $mix {
    set cells [expr {$cells + [lindex $entry 0]}]
    set area [expr {$area + [lindex $entry 1]}]
  }
  set rows {}
  foreach flavour {SL L R} {
    lassign [dict get $mix $flavour] count flavour_area
    lappend rows [list $count [expr {100.0 * $count / $cells}] [expr {100.0 * $flavour_area / $area}]]
  }
  return [list $cells $rows]
}

set report [open $::env(REPORTS_DIR)/6_recover.rpt w]
puts $report "Leakage recovery of $::env(DESIGN_NAME) in $::env(RESULTS_DIR), judged in the functional mode"
puts $report [format "Margins: setup %s ps, hold %s ps. Batch %d cells. %d s." $setup_margin $hold_margin \
  $::env(LEAKAGE_BATCH) [expr {[clock seconds] - $start}]]
puts $report [format "Swaps: %d SLVT to LVT, %d LVT to RVT." [dict get $steps SL-L] [dict get $steps L-R]]
puts $report "Kept, with their leakage before recovery: $kept_text."
set left [dict create SL 0 L 0]
dict for {name saving} $candidates {
  set flavour [flavour [[[$block findInst $name] getMaster] getName]]
  if {$flavour ne "R"} { dict incr left $flavour }
}
puts $report [format "Candidates left below RVT: %d SLVT, %d LVT, of which %d untimed in the functional mode." \
  [dict get $left SL] [dict get $left L] [dict size $untimed]]
puts $report ""
puts $report "VT MIX             before                  after"
puts $report "                   cells    share  area    cells    share  area"
lassign [mix_rows $before_mix] before_cells before_rows
lassign [mix_rows $after_mix] after_cells after_rows
foreach flavour {SLVT LVT RVT} before $before_rows after $after_rows {
  puts $report [format "%-18s %6d  %5.1f%%  %5.1f%%   %6d  %5.1f%%  %5.1f%%" $flavour {*}$before {*}$after]
}
puts $report [format "%-18s %6d                  %6d" total $before_cells $after_cells]
puts $report ""
puts $report "TIMING (ps)        before                  after"
puts $report "                   WNS       TNS           WNS       TNS"
foreach scene [sta::scenes] {
  foreach side {max min} {
    puts $report [format "%-18s %8.1f  %8.1f      %8.1f  %8.1f" "[dict get {max setup min hold} $side] $scene" \
      {*}[dict get $before_time $scene $side] {*}[dict get $after_time $scene $side]]
  }
}
puts $report ""
puts $report "ELECTRICAL         before                  after"
puts $report "                   misses    room          misses    room"
foreach name $electrical_names index {0 1} {
  puts $report [format "%-18s %6d  %7.1f%%        %6d  %7.1f%%" $name \
    [lindex $before_electrical $index] [expr {100.0 * [lindex $before_electrical [expr {$index + 2}]]}] \
    [lindex $after_electrical $index] [expr {100.0 * [lindex $after_electrical [expr {$index + 2}]]}]]
}
puts $report ""
puts $report "LEAKAGE AT $power_corner (nW)   before      after"
set before_total 0.0
set after_total 0.0
foreach flavour {SL L R other} label {SLVT LVT RVT {macros, others}} {
  set before [expr {[dict get $before_leakage $flavour] * 1e9}]
  set after [expr {[dict get $after_leakage $flavour] * 1e9}]
  set before_total [expr {$before_total + $before}]
  set after_total [expr {$after_total + $after}]
  puts $report [format "%-18s %14.1f %10.1f" $label $before $after]
}
puts $report [format "%-18s %14.1f %10.1f  (%+.1f%%)" total $before_total $after_total \
  [expr {100.0 * ($after_total - $before_total) / $before_total}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_recover.rpt]

# The final report reads 6_1_fill.odb and writes 6_final.odb from it, so
# both are written.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
