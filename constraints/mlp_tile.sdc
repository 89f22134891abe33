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

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set_load 2 [all_outputs]

# PORT BUDGETS
# Every input is captured by a boundary register in the tile and launched by
# one beside the tile in the top, so inputs split the period evenly. Outputs
# leave the tile from its own registers and may travel the spine to the result
# FIFO, so the top side gets the larger share.
set input_budget 350
set output_budget 450
set outside [at_mean_arrival clk]

# Operands
set operand_inputs [get_ports {operand_valid pass_first pass_last weight[*] activation[*]}]
set_input_delay {*}$outside -max $input_budget $operand_inputs
set_input_delay {*}$outside -min 0 $operand_inputs

# Configuration
set configuration_inputs [get_ports {precision[*] weight_signed activation_signed shift[*] bias_enable bias[*]}]
set_input_delay {*}$outside -max $input_budget $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs

# Control
set control_inputs [get_ports {rst_n stall flush overflow_clear}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Results
set result_outputs [get_ports {result[*] result_valid overflow}]
set_output_delay {*}$outside -max $output_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
# Unlike the other inputs, scan_in comes from no register beside the tile:
# the top drives it from its scan port on the south edge, whose own budget
# is 40% of the period (355.6 ps), over a route of up to about 400 um. The
# tile therefore leaves the top 600 ps up to its pin. With 350 ps, flat
# timing of the top in make signoff at 5166ca0 missed setup by up to
# 44.0 ps on these paths: the route took about 230 ps and the tile kept
# about 190 ps of hold buffers behind each scan_in.
set scan_in_budget 600
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
# The flow repairs hold on the scan inputs 25 ps beyond the budget. Routed
# run main2 met hold on them after the global-route repair and then missed by
# 8.6 ps at FF once extracted (scan_in[0] to the first flop of chain 0, whose
# clock arrives 21 ps after the mean). Sign-off reads the budget itself.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min -25 [get_ports {scan_in[*]}]
}
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
