source $::env(PROJECT_DIR)/flow/scripts/scan_chains.tcl

# SYNCHRONIZER FIRST STAGES
# They stay out of the chains, with SI tied low, because a first stage may
# feed nothing but the second.
set block [ord::get_db_block]
set first_stages [synchronizer_first_stages {rst_n aresetn}]
foreach stage $first_stages {
  utl::info FLW 936 "Left out of the chains: [$stage getName]"
}

# DOMAINS
set clk_flops {}
set aclk_flops {}
foreach flop [scan_flops] {
  if {$flop in $first_stages} continue
  set port [clock_port [$flop findITerm CLK]]
  switch $port {
    clk { lappend clk_flops [list [lindex [$flop getLocation] 1] $flop] }
    aclk { lappend aclk_flops $flop }
    default { utl::error FLW 937 "[$flop getName] is clocked from '$port'." }
  }
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlp_tile" && [regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    set tile($index) $inst
  }
}
set chains [expr {2 * [array size tile]}]

# CHAINS
# Chain 2t+c enters chain c of tile t straight from scan_in[2t+c], as the RTL
# connects it, and runs from the tile's scan_out[c] through a band of the
# top's clk flops to scan_out[2t+c]. The clk flops are cut into equal bands
# north to south, so each band lies beside its tile. Chain 16 holds the aclk
# flops.
set clk_flops [lsort -integer -decreasing -index 0 $clk_flops]

# CHAIN ENDS
# The scan outputs sit on the south edge, up to 400 um from the bands of the
# northern chains, and their budget holds in the functional mode too
# (scan_out[4] missed it by 12.7 ps at SS in run final). Each chain ends on
# the flop of its clock nearest its output port, taken out of the bands
# first, so that only the shift path crosses the die. The flop's own loads
# must lie within SCAN_END_REACH um of it: an end flop that also drove
# bias to the tiles put its port at the far end of that net's buffer tree
# (scan_out[1] -86.2 ps at SS in run final_eco at 5562455).
proc local_loads {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]]} { return 0 }
  set reach [expr {$::env(SCAN_END_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$flop getLocation] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $reach} { return 0 }
  }
  return 1
}

proc nearest_flop {flops port} {
  lassign [location_of $port] port_x port_y
  set best -1
  set best_distance Inf
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {![local_loads $flop]} { set distance Inf }
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 929 "No flop with local loads to end the chain at [$port getName]."
  }
  return $best
}

set chain_end {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [nearest_flop [lmap entry $clk_flops {lindex $entry 1}] [$block findBTerm "scan_out\[$chain\]"]]
  lappend chain_end [lindex $clk_flops $index 1]
  set clk_flops [lreplace $clk_flops $index $index]
}
set index [nearest_flop $aclk_flops [$block findBTerm "scan_out\[$chains\]"]]
set aclk_end [lindex $aclk_flops $index]
set aclk_flops [lreplace $aclk_flops $index $index]
# The net from a tile's scan output to the chain's first SI, and the pin that
# the chain's last QN must drive. The RTL connects the tile's output to the
# port, and placement has buffered that net. The buffer that drives the port
# becomes the sink and the ones before it go, since the chain now ends
# beside its port: kept, they took the last flop's path back to the tile and
# down again (scan_out[3] -97.7 ps at placement in trial scan2).
proc port_scan_output {tile_output port_name} {
  set block [ord::get_db_block]
  set net [$tile_output getNet]
  set name "[[$tile_output getInst] getName]/[[$tile_output getMTerm] getName]"
  if {$net eq "NULL"} {
    utl::error FLW 930 "$name is not connected."
  }
  if {[llength [$net getBTerms]] > 0} {
    if {[[lindex [$net getBTerms] 0] getName] ne $port_name} {
      utl::error FLW 930 "$name drives [[lindex [$net getBTerms] 0] getName], not $port_name."
    }
    $tile_output disconnect
    set own [odb::dbNet_create $block "scan_tile_output_[scan_name $port_name]"]
    $tile_output connect $own
    return [list $own [scan_output_pin $port_name]]
  }

  set buffers {}
  set stage $net
  while {$stage ne "NULL" && [llength [$stage getBTerms]] == 0} {
    set loads {}
    foreach iterm [$stage getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      utl::error FLW 930 "$name meets [llength $loads] loads on [$stage getName], not one buffer."
    }
    set inst [[lindex $loads 0] getInst]
    lappend buffers $inst
    set stage [[$inst findITerm Y] getNet]
  }
  if {$stage eq "NULL" || [[lindex [$stage getBTerms] 0] getName] ne $port_name} {
    utl::error FLW 930 "$name is not buffered to $port_name."
  }

  set sink [[lindex $buffers end] findITerm A]
  if {[llength $buffers] > 1} {
    set idle {}
    foreach inst [lrange $buffers 0 end-1] {
      lappend idle [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
    $sink disconnect
    foreach stage_net $idle {
      odb::dbNet_destroy $stage_net
    }
  }
  return [list $net $sink]
}

set order_file $::env(RESULTS_DIR)/scan_chains.tsv
file delete -force [file rootname $order_file]_placed.tsv
set channel [open $order_file w]
puts $channel [join {chain position kind name} "\t"]
set removed 0
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {(($chain + 1) * [llength $clk_flops]) / $chains}]
  set members {}
  foreach entry [lrange $clk_flops $first [expr {$last - 1}]] {
    lappend members [lindex $entry 1]
  }
  set first $last
  set tile_instance $tile([expr {$chain / 2}])
  set index [expr {$chain % 2}]

  # Tile input keeps its RTL connection
  set net [[$tile_instance findITerm "scan_in\[$index\]"] getNet]
  set port ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$port ne "scan_in\[$chain\]"} {
    utl::error FLW 938 "[$tile_instance getName] scan_in\[$index\] is not reached from scan_in\[$chain\] through buffers."
  }

  set tile_output [$tile_instance findITerm "scan_out\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  lassign [port_scan_output $tile_output "scan_out\[$chain\]"] source sink
  set ordered [serpentine $members [location_of $tile_output] [location_of $output_port] 5.0]
  lappend ordered [lindex $chain_end $chain]
  incr removed [stitch_chain $chain $source $ordered $sink]
  puts $channel [join [list $chain 0 tile "[$tile_instance getName] $index"] "\t"]
  write_chain $channel $chain $ordered 1
  utl::info FLW 934 "Scan chain $chain: [$tile_instance getName] chain $index, then [llength $ordered] flops."
}

set input_port [$block findBTerm "scan_in\[$chains\]"]
set output_port [$block findBTerm "scan_out\[$chains\]"]
set ordered [serpentine $aclk_flops [location_of $input_port] [location_of $output_port] 5.0]
lappend ordered $aclk_end
set source [scan_input_net "scan_in\[$chains\]"]
set sink [scan_output_pin "scan_out\[$chains\]"]
incr removed [stitch_chain $chains $source $ordered $sink]
write_chain $channel $chains $ordered
utl::info FLW 934 "Scan chain $chains: [llength $ordered] aclk flops."
close $channel
utl::info FLW 935 "Removed $removed tie cells, chain order in $order_file."
