set odb $::env(VT_ODB)
set slvt_max 32.0
set rvt_min 30.0

read_db $odb

# COUNT
# Flavour by the library suffix; physical-only cells (taps, fill, decap) carry no Vt choice.
set counts [dict create L 0 R 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr other
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} { continue }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "VT FAIL: no standard cell found in $odb"
  exit 1
}
if {$other > 0} {
  puts "VT FAIL: $other core cells of unknown flavour"
  exit 1
}

set lvt [expr {100.0 * [dict get $counts L] / $total}]
set rvt [expr {100.0 * [dict get $counts R] / $total}]
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "VT cells %d LVT %.1f%% RVT %.1f%% SLVT %.1f%%" $total $lvt $rvt $slvt]

# LIMITS
set failed 0
if {$slvt > $slvt_max} {
  puts [format "VT FAIL: SLVT %.1f%% is over %.0f%%" $slvt $slvt_max]
  set failed 1
}
if {$rvt < $rvt_min} {
  puts [format "VT FAIL: RVT %.1f%% is under %.0f%%" $rvt $rvt_min]
  set failed 1
}
if {!$failed} {
  puts [format "VT bounds: SLVT at most %.0f%%, RVT at least %.0f%%" $slvt_max $rvt_min]
  puts "VT PASS"
}
exit $failed
