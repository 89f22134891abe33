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
# first, so that only the shift path crosses the die.
proc nearest_flop {flops port} {
  lassign [location_of $port] port_x port_y
  set best -1
  set best_distance Inf
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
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
  lassign [tile_scan_output $tile_output "scan_out\[$chain\]"] source sink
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
