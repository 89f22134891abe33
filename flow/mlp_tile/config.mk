export PLATFORM = asap7
export DESIGN_NAME = mlp_tile
export DESIGN_NICKNAME = mlp_tile
export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR := $(PROJECT_DIR)/flow/mlp_tile

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  mlp_pkg.sv clock_gate.sv operand_regs.sv prefix_adder.sv carry_save_tree.sv \
  fracturable_multiplier.sv \
  adder_tree.sv accumulator.sv readout.sv mlp_tile.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/mlp_tile.sdc
export LEVEL_SDC = $(SDC_FILE)

# LIBRARIES
# LVT first, so flops and clock buffers are LVT. RVT is loaded for the clock
# gate that the RTL instantiates and for leakage recovery.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# SYNTHESIS
# The multipliers, tree and adders are written as carry-save arrays and prefix
# adders, so flat synthesis with the speed script keeps their depth: 18,234
# cells and +73 ps unplaced. Module by module it gave 20,692 cells and +66 ps,
# and the area script 28,729 cells and 43% SLVT.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 58
export FLOORPLAN_ASPECT = 3.6
export FLOORPLAN_MARGIN = 1.08
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.15
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/repair_placed.tcl

# SCAN
# Chains are stitched by placement once global placement has run, so that
# repair_design buffers their long nets.
export PRE_RESIZE_TCL = $(LEVEL_DIR)/scan.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# Run main3 lost up to 9 ps of setup from global route to the extracted
# routing (-0.6 to -9.0 ps on two multiplier endpoints), so repair keeps a
# margin.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# ROUTING
# Global routing stops on overflow, so a congested run never reaches the
# detailed router.
export DETAILED_ROUTE_END_ITERATION = 40

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_corners.tcl
