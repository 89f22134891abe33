source /opt/signoff/sdc.tcl

# MODE
# Sign-off names func or shift. The flow names neither and leaves scan_en
# free, so that shift paths are repaired for hold along with functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLK
set clock_period [expr {$mode eq "shift" ? 10000 : 889}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ACLK
# The fabric divides aclk from the core clock and brings it in on its own pin,
# rising with every second rising edge of clk.
set axi_period [expr {$mode eq "shift" ? 10000 : 1778}]
create_clock -name aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# CLK AND ACLK
# The two pins may arrive up to 20 ps apart either way, on top of the jitter.
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 47 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
# The tile's clock-to-output arcs are its longest paths, since the timer
# reads one such arc a pin. Its shortest paths, which hold at the result
# registers needs, are 0.939 to 0.954 of the longest at SS, 0.945 to 0.958
# at TT and 0.950 to 0.961 at FF (the tile's view sessions), so the tile's
# early derate is 0.89, under 0.95 of the least of them.
set_timing_derate -early 0.89 -cell_delay [get_lib_cells */mlp_tile]

# SCAN ENABLE
# Functional mode runs with the scan multiplexers and the clock gates' test
# enables off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds every scan flop on its SI input.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views are written with ABSTRACT_VIEW set, because a driving cell
# would be counted into every arc of the view.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# CLK PORTS
set outside [at_mean_arrival clk]

# Fill stream
set fill_inputs [get_ports {fill_valid fill_data[*] fill_bank[*]}]
set_input_delay {*}$outside -max 355 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 355 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# Result stream
set result_outputs [get_ports {result_valid result_data[*] result_last}]
set_input_delay {*}$outside -max 355 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set_output_delay {*}$outside -max 355 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Control
set_input_delay {*}$outside -max 355 [get_ports {stall flush}]
set_input_delay {*}$outside -min 0 [get_ports {stall flush}]

# Core reset
# rst_n is asynchronous to clk and reaches only the first stage of its
# synchronizer. The bound keeps the pin-to-synchronizer route within one
# period, and there is no hold relation to check.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
# Same asynchronous input as above, so its hold check is removed.
set_false_path -hold -from [get_ports rst_n]

# AXI4-LITE REQUEST INTO CLK
# The slave takes the request's payload when it raises the readies, one aclk
# before it flips the request toggle, and holds it until the acknowledge.
# control_regs reads the payload only while a request is pending, from the
# first clk edge after the toggle's aclk edge, which is three clk periods
# after the payload's launch. Assertions in axi_slave and control_regs check
# in every bench run that the payload changes only in the idle state, equals
# the bus at the handshake and has not moved when control_regs reads it.
# The flow sets them from the clock tree on, because the scan swap at the
# floorplan re-creates every flop and would leave them naming no cell.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$mode ne "flow" || $tree_built} {
  set request_payload [get_cells {u_axi_slave.request_write* u_axi_slave.request_address* u_axi_slave.request_data* u_axi_slave.request_strobe*}]
  if {[llength $request_payload] != 49} {
    error "found [llength $request_payload] request payload registers, expected 49"
  }
  set_multicycle_path -setup -end 3 -from $request_payload -to [get_clocks clk]
  set_multicycle_path -hold -end 2 -from $request_payload -to [get_clocks clk]
}

# ACLK PORTS
set axi_outside [at_mean_arrival aclk]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# AXI4-Lite reset
# aresetn is asynchronous to aclk and reaches only the first stage of its
# synchronizer. The bound keeps the pin-to-synchronizer route within one
# period, and there is no hold relation to check.
set_max_delay -ignore_clock_latency $axi_period -from [get_ports aresetn]
# Same asynchronous input as above, so its hold check is removed.
set_false_path -hold -from [get_ports aresetn]

# SCAN PORTS
# Chains 0 to 15 run through the tiles on clk, chain 16 is the top's own aclk
# chain. The tester budget is 40% of the period, as for the functional ports,
# in every mode. Sign-off's functional mode times the scan ports at that
# budget too, and with the flow giving them the whole period the routed top
# of run final_eco (5562455) missed it by up to 86.2 ps at SS on two
# scan_out ports and three tile scan_in pins, paths that no repair had seen.
set scan_budget [expr {0.4 * $clock_period}]
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
# The flow times scan_en, which is static in the functional mode, with the
# shift period of 10 ns, so that repair does not chase its 500 um route to
# the far tiles at the functional period. Its hold check stays on the edge
# that launched it.
if {$mode eq "flow"} {
  set_multicycle_path -setup -end 11 -from [get_ports scan_en]
  set_multicycle_path -hold -end 10 -from [get_ports scan_en]
}

set axi_scan_budget [expr {0.4 * $axi_period}]
set_input_delay {*}$axi_outside -max $axi_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_outside -max $axi_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[16]}]
