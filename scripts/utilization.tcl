foreach name {UTILIZATION_ODB UTILIZATION_NETLIST UTILIZATION_LIMIT} {
  if {![info exists ::env($name)]} {
    puts "UTIL FAIL: $name is not set"
    exit 1
  }
}
set final_odb $::env(UTILIZATION_ODB)
set netlist_odb $::env(UTILIZATION_NETLIST)
set limit $::env(UTILIZATION_LIMIT)
set placed_limit ""
if {[info exists ::env(UTILIZATION_PLACED_LIMIT)]} {
  set placed_limit $::env(UTILIZATION_PLACED_LIMIT)
}

set failed 0
proc fail {message} {
  global failed
  set failed 1
  puts "UTIL FAIL: $message"
}

proc load_block {file} {
  if {![file isfile $file]} {
    puts "UTIL FAIL: no database $file"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    puts "UTIL FAIL: $file holds no design"
    exit 1
  }
  return [$chip getBlock]
}

# Areas in um2 by kind: cells, taps, macros, and the fill and decap left out
proc survey {block} {
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  set counts [dict create cells 0 taps 0 macros 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[string match BLOCK* $type]} {
      set kind macros
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      set kind taps
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      set kind fill
    } elseif {[string match CORE* $type]} {
      set kind cells
    } else {
      puts "UTIL FAIL: [$inst getName] is a $type ($name), neither a core cell nor a macro"
      exit 1
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $kind
  }
  return [list $areas $counts]
}

proc box_um {box dbu} {
  return [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}

# FINAL DATABASE
set block [load_block $final_odb]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea] $dbu] die_width die_height
lassign [box_um [$block getCoreArea] $dbu] core_width core_height
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  puts "UTIL FAIL: $final_odb has no core area"
  exit 1
}
set margin [expr {double([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / $dbu}]
puts "UTIL level $level, database $final_odb"
puts [format "UTIL die %.3f x %.3f um, width over height %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "UTIL core %.3f x %.3f um (%.1f um2), width over height %.3f, margin %.3f um" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}] $margin]

lassign [survey $block] areas counts
set cell_area [expr {[dict get $areas cells] + [dict get $areas taps]}]
set macro_area [dict get $areas macros]
puts [format "UTIL placed %d cells (%.1f um2), %d taps (%.1f um2), %d macros (%.1f um2), %d fill and decap left out" \
  [dict get $counts cells] [dict get $areas cells] [dict get $counts taps] [dict get $areas taps] \
  [dict get $counts macros] $macro_area [dict get $counts fill]]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  puts "UTIL FAIL: the macros fill the core"
  exit 1
}
set placed_free [expr {100.0 * $cell_area / $free_area}]
set placed_all [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "UTIL placed standard cells over the core less macros %.1f%%" $placed_free]
puts [format "UTIL placed standard cells and macros over the core %.1f%%" $placed_all]
if {$placed_limit eq ""} {
  puts "UTIL placed figure has no limit"
} elseif {$placed_all > $placed_limit} {
  fail [format "placed utilization %.1f%% is over %.1f%%" $placed_all $placed_limit]
}

# FROZEN NETLIST
# The specification's figure: the netlist's cells and macros over the core, as
# the floorplan sizes it, before taps, repair and the clock tree.
set netlist_block [load_block $netlist_odb]
if {[$netlist_block getName] ne $level} {
  fail "the netlist is of [$netlist_block getName], the database of $level"
}
lassign [survey $netlist_block] netlist_areas netlist_counts
set netlist_cells [dict get $netlist_areas cells]
set netlist_macros [dict get $netlist_areas macros]
set netlist_area [expr {$netlist_cells + $netlist_macros}]
if {[dict get $netlist_counts cells] == 0} {
  fail "no standard cell in $netlist_odb"
}
puts [format "UTIL netlist %s: %d cells (%.1f um2), %d macros (%.1f um2)" $netlist_odb \
  [dict get $netlist_counts cells] $netlist_cells [dict get $netlist_counts macros] $netlist_macros]
set netlist_utilization [expr {100.0 * $netlist_area / $core_area}]
puts [format "UTIL netlist over this core %.1f%% (limit %.1f%%)" $netlist_utilization $limit]
if {$netlist_utilization > $limit} {
  fail [format "the netlist fills %.1f%% of the core, over %.1f%%" $netlist_utilization $limit]
}

# SIZE AT THE STARTING UTILIZATION
# Rows and sites are rounded up as the floorplan rounds them.
set aspects {mlp_tile 3.6 mlp_top 0.4}
if {[info exists ::env(UTILIZATION_ASPECT)]} {
  set aspect $::env(UTILIZATION_ASPECT)
} elseif {[dict exists $aspects $level]} {
  set aspect [dict get $aspects $level]
} else {
  puts "UTIL FAIL: no aspect for $level; set UTILIZATION_ASPECT"
  exit 1
}
set site NULL
foreach row [$block getRows] {
  set site [$row getSite]
  break
}
if {$site eq "NULL"} {
  puts "UTIL FAIL: $final_odb has no rows"
  exit 1
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set start_area [expr {$netlist_area * 100.0 / $limit}]
set rows [expr {int(ceil(sqrt($start_area / $aspect) / $row_height))}]
set sites [expr {int(ceil($start_area / ($rows * $row_height) / $site_width))}]
set start_height [expr {$rows * $row_height}]
set start_width [expr {$sites * $site_width}]
puts [format "UTIL at %.1f%%: core %.3f x %.3f um (%.1f um2, %d rows), die %.3f x %.3f um, width over height %.3f" \
  $limit $start_width $start_height [expr {$start_width * $start_height}] $rows \
  [expr {$start_width + 2 * $margin}] [expr {$start_height + 2 * $margin}] [expr {$start_width / $start_height}]]

if {$failed} {
  puts "UTIL FAIL"
  exit 1
}
puts "UTIL PASS"
exit 0
