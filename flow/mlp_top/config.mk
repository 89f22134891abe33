export PLATFORM = asap7
export DESIGN_NAME = mlp_top
export DESIGN_NICKNAME = mlp_top
export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR := $(PROJECT_DIR)/flow/mlp_top

# SOURCES
# The tile is hardened and the SRAM is a macro, so both come in as Liberty
# cells, and neither the tile's RTL nor the SRAM's simulation model is read.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  mlp_pkg.sv clock_gate.sv synchronizer.sv reset_control.sv axi_slave.sv \
  control_regs.sv control_pipe.sv address_generator.sv operand_pipe.sv \
  fill_unit.sv sram_bank.sv result_unit.sv mlp_top.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/mlp_top.sdc
export LEVEL_SDC = $(SDC_FILE)

# HARDENED TILE AND SRAM
# The tile comes in as the views of its routed database, each Liberty file
# written in a session of its own corner.
TILE_VIEWS ?= $(PROJECT_DIR)/build/views/mlp_tile
export TILE_VIEWS
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/mlp_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/mlp_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/mlp_tile.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/mlp_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/mlp_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/mlp_tile_typical.lib

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The platform's area script maps for delay here. With the speed script the
# 64-bit adders came out as ripple chains (tile: -415 ps against -40 ps
# unplaced).
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 889

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 0.4
export FLOORPLAN_MARGIN = 2.16
export SPINE_WIDTH = 52
export TILE_CHANNEL = 10
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.15
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/repair_placed.tcl
# Repair stalls on the AXI4-Lite request paths into the clk domain, which
# need an RTL change, so it is bounded.
export PLACE_REPAIR_ITERATIONS = 1500

# SCAN
# Chains are stitched by placement once global placement has run, so that
# repair_design buffers their long nets.
export PRE_RESIZE_TCL = $(LEVEL_DIR)/scan.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# Each clk chain ends on a flop beside its port whose own loads lie within
# this reach (flow/mlp_top/scan.tcl).
export SCAN_END_REACH = 20
# Chains regrouped by clock leaf after the tree, ahead of hold repair.
export SCAN_REORDER_BY_LEAF = 1

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The SRAMs and tiles are taken off the clock for the tree. The SRAMs go back
# on their clock gates, and each tile on a tap of the register tree that
# allows for its insertion delay, since the builder would put the tiles and
# the clock gates on one macro tree (150 ps of skew in run rework).
export CTS_DETACHED_MACROS = fakeregfile_128x64 mlp_tile
export CTS_TAPPED_MACROS = mlp_tile
export CTS_TAPPED_GATES = 1
# The gated register groups are brought to one mean arrival after the tree.
export CTS_BALANCE_GATES = 1
export CTS_BALANCE_GATES_CLOCKS = clk
export CTS_LEAF_LIMIT = 30
# aclk is balanced to clk, since the AXI4-Lite slave and the control
# registers exchange timed paths in both directions.
export CLOCK_BALANCE = aclk clk
export CLOCK_BALANCE_TOLERANCE = 6
# Every cell of the clock tree is LVT, like the trunk and the tree's buffers,
# so that parallel branches scale alike from SS to FF (clock_trunk.tcl).
export CLOCK_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export CTS_CLOCK_FLAVOUR = L
# Gates are sized for slew before the balance (clock_balance.tcl), under the
# ECO's bound of 288 ps with room for the routed wires.
export CTS_GATE_SLEW = 200
# The clock runs from the port down the spine in a trunk to eight bands
# (flow/scripts/clock_trunk.tcl), the tiles on a trunk of their own along
# their clock pins; the builder makes only the trees of register groups of
# bounded size and reach below the trunk's taps.
export CTS_TRUNK = 1
export CTS_TRUNK_CLOCK = clk
export CTS_TRUNK_LEVELS = 3
export CTS_TRUNK_X = 27.5
export CTS_TRUNK_TILE_X = 48.5
export CTS_TRUNK_SPLIT_X = 54
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_TRUNK_GROUP_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_GROUP_SIZE = 160
# A group of 60 um left leaves whose buffer sat 41 um from a register (run
# cts1 on the placement of run final).
export CTS_TRUNK_GROUP_SPAN = 40
export CTS_TRUNK_GATE_SPAN = 115
# Wide gates are cloned into each band of their registers rather than given
# a trunk (flow/scripts/clock_trunk.tcl).
export CTS_TRUNK_GATE_CLONES = 1
export CTS_TRUNK_GATE_OFFSETS = -3 3 -4.5 4.5
export CTS_TRUNK_GATE_MASTER = ICGx2
export CTS_TRUNK_OTHER_NETS = aclk
export CTS_TRUNK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_TRIM_TOLERANCE = 3
export CTS_TRUNK_TRIM_ROOTS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_TRUNK_TRIM_DELAYS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
export CTS_TRUNK_NDR_SPACING = M4:M7 *2
export CTS_TRUNK_LAYERS = M5-M7
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# The stage stops on a leaf whose registers lie farther from its buffer, or
# whose slew at SS is over the specification's clock slew limit.
export CTS_LEAF_SPAN = 40
export CTS_LEAF_SLEW = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# The top's setup fell by 31 ps from global route to the extracted route in
# run final (4e9313b), where the estimate's endpoint slacks scattered by
# 20 ps (sd) about the extraction's, and its slew misses at SS sat behind
# placement buffers near 100 ps, so repair keeps margins for what routing
# takes.
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# ROUTING
# Global routing stops on overflow, so a congested run never reaches the
# detailed router.
export DETAILED_ROUTE_END_ITERATION = 40

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/mesh_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_corners.tcl
