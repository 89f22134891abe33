# Writes one mode's constraints of a routed level as read by the timer, and
# in the functional mode its netlist with power pins, for hand-off.
set mode $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $mode
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The port budgets count from the registers' mean arrival, so the parasitics
# are read before the SDC, as sign-off reads them.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# CONSTRAINTS
# The budgets keep the SDC's driving cell on every input.
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc

# NETLIST
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_power.v
}
