FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Run folders, named as in runs/runs.csv: main4 is the tile of the frozen
# RTL and final the top built on its routed views. The top is signed off
# after the ECO stage and the leakage recovery, in the copy
# final_eco_recovered; the tile after its recovery, in main4_recovered.
TILE_VARIANT ?= main4
TOP_VARIANT ?= final

BUILD_DIR := $(CURDIR)/build/flow
VIEWS_DIR := $(CURDIR)/build/views
TILE_VIEWS := $(VIEWS_DIR)/mlp_tile
TOP_VIEWS := $(VIEWS_DIR)/mlp_top

# The platform assigns DONT_USE_CELLS itself, so it is overridden here. Yosys
# would map every flop to DFFHQx4, which has no scan twin, and SDFL and the
# duty-cycle clock gates are never wanted. ICG and SDFH stay usable for the
# clock gates in the RTL and the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDFL* ICGx*DC*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mlp_tile/config.mk \
  WORK_HOME=$(BUILD_DIR)/mlp_tile FLOW_VARIANT=$(TILE_VARIANT)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mlp_top/config.mk \
  WORK_HOME=$(BUILD_DIR)/mlp_top FLOW_VARIANT=$(TOP_VARIANT) \
  TILE_VIEWS=$(TILE_VIEWS)

TILE_RESULTS := $(BUILD_DIR)/mlp_tile/results/asap7/mlp_tile/$(TILE_VARIANT)
TOP_RESULTS := $(BUILD_DIR)/mlp_top/results/asap7/mlp_top/$(TOP_VARIANT)

# STAMPS
# A results folder is made again when the content of its inputs changes,
# not their dates, since a fresh checkout dates every file anew. Each stamp
# in build/stamps holds a digest of one stage's input files and make
# variables (scripts/input_stamp.sh), and is rewritten only when that digest
# changes. A level's run folder is emptied and run again from synthesis on
# a change; the ECO copy is made again from the routed run, and the views
# from the result. 'make -n' lists every stamped stage as due, since it
# cannot run the stamps; only a real make compares the digests.
STAMP_DIR := $(CURDIR)/build/stamps
.PHONY: FORCE
FORCE:
RTL_FILES := $(sort $(wildcard rtl/*.sv))
# The tile's own sources, so that a change in the top's RTL leaves the tile.
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mlp_tile.json"))["files"]))')
ifeq ($(strip $(TILE_RTL)),)
$(error No tile sources read from designs/mlp_tile.json)
endif
FLOW_SCRIPTS := $(addprefix flow/scripts/,clock_balance.tcl clock_trunk.tcl edge_pins.tcl final_corners.tcl \
  floorplan_size.tcl post_cts.tcl pre_cts.tcl repair_placed.tcl scan_chains.tcl scan_replace.tcl)
TILE_INPUTS := $(TILE_RTL) constraints/mlp_tile.sdc $(sort $(wildcard flow/mlp_tile/*)) $(FLOW_SCRIPTS)
TOP_INPUTS := $(RTL_FILES) constraints/mlp_top.sdc $(sort $(wildcard flow/mlp_top/*)) $(FLOW_SCRIPTS)
VIEW_SCRIPTS := $(addprefix flow/scripts/,write_abstract.tcl clock_port_transition.tcl write_handoff.tcl) scripts/vt_mix.tcl
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/mlp_tile,.lef _slow.lib _typical.lib _fast.lib)

$(STAMP_DIR)/tile-flow: FORCE
	STAMP_EXTRA="$(TILE_VARIANT) $(DONT_USE_CELLS)" scripts/input_stamp.sh $@ $(TILE_INPUTS)

$(STAMP_DIR)/tile-views: $(STAMP_DIR)/tile-recovery FORCE
	STAMP_EXTRA="$(TILE_CLOCK_TRANSITION) $(TILE_INPUT_TRANSITION)" scripts/input_stamp.sh $@ $< $(VIEW_SCRIPTS)

# The top reads the tile through its views, so their content is an input.
$(STAMP_DIR)/top-flow: $(TILE_VIEWS)/mlp_tile.lef FORCE
	STAMP_EXTRA="$(TOP_VARIANT) $(DONT_USE_CELLS)" scripts/input_stamp.sh $@ $(TOP_INPUTS) $(TILE_VIEW_FILES)

.PHONY: tile-report-placed top-report-placed tile-report-congestion top-report-congestion
.PHONY: top-leaves tile-image top-image views tile-views top-views tile-place-views top-netlist pictures tile-eco top-eco tile-recover top-recover views-check signoff
.PHONY: all tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-finish tile-step \
  top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-step check-floorplan test clean-tile clean-top

all: top-place

# TILE
tile-synth:
	$(TILE_ORFS) synth

tile-floorplan:
	$(TILE_ORFS) floorplan

tile-place:
	$(TILE_ORFS) place

tile-cts:
	$(TILE_ORFS) cts

# Global routing stops on overflow. Detailed routing is started on its own
# once the global route has been read.
tile-grt:
	$(TILE_ORFS) grt

tile-route:
	$(TILE_ORFS) route

tile-finish:
	$(TILE_ORFS) finish

# Any ORFS target, for example STEP=do-3_4_place_resized to rerun one stage
# from its saved database.
tile-step:
	$(TILE_ORFS) $(STEP)

# TOP
# The top is built on the routed tile's views.
top-synth: $(TILE_VIEWS)/mlp_tile.lef
	$(TOP_ORFS) synth

# The top's netlist for the constraint check at landing. It is synthesized on
# views written from the placed tile, so that no routed tile is needed.
PLACED_TILE_VIEWS := $(VIEWS_DIR)/mlp_tile_placed

tile-place-views:
	mkdir -p $(PLACED_TILE_VIEWS)
	for corner in slow typical fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=placed_views_$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_SOURCE=3_place ABSTRACT_VIEW=1 || exit 1; \
	  cp $(TILE_RESULTS)/mlp_tile_$$corner.lib $(PLACED_TILE_VIEWS)/mlp_tile_$$corner.lib; \
	done
	cp $(TILE_RESULTS)/mlp_tile.lef $(PLACED_TILE_VIEWS)/mlp_tile.lef

top-netlist:
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mlp_top/config.mk \
	  WORK_HOME=$(BUILD_DIR)/mlp_top FLOW_VARIANT=netlist TILE_VIEWS=$(PLACED_TILE_VIEWS) \
	  do-yosys-canonicalize do-yosys

top-floorplan: $(TILE_VIEWS)/mlp_tile.lef
	$(TOP_ORFS) floorplan

top-place: $(TILE_VIEWS)/mlp_tile.lef
	$(TOP_ORFS) place

top-cts:
	$(TOP_ORFS) cts

top-grt:
	$(TOP_ORFS) grt

top-route:
	$(TOP_ORFS) route

top-finish:
	$(TOP_ORFS) finish

top-step:
	$(TOP_ORFS) $(STEP)

# HAND-OFF VIEWS
# GDS, LEF, netlists, SPEF, SDC and Liberty of each routed level, in
# build/views/LEVEL. Each Liberty view is written in a session with its
# corner alone, the three side by side, from the constraints without a
# driving cell, and each mode's SDC in a session of its own. The kit has
# one set of extraction rules, so one extraction serves every corner and is
# copied under each corner's name.

# CLOCK AT THE TILE
# The top's tile trunk delivered clk to the eight tiles at 16.9 to 24.4 ps
# rise and 15.9 to 21.8 ps fall at SS (12.7 to 18.5 and 12.0 to 17.3 at TT,
# 10.8 to 16.1 and 10.5 to 15.5 at FF) in make signoff at 453cc48. The
# tile's views hold across that range, widened by half a ps and rounded
# out to the half ps: each corner gives the fastest rise and fall, then
# the slowest, in ps. The top's clock ports get the transition that the
# SDC's driving cell gives them at each corner, measured first by
# flow/scripts/clock_port_transition.tcl.
TILE_CLOCK_TRANSITION := slow {16.0 15.0 25.0 22.5} typical {12.0 11.5 19.0 18.0} fast {10.0 9.5 17.0 16.0}

# DATA INPUTS OF THE TILE
# The top drives each data input of a tile with at most this transition in
# ps at each corner, and the tile's views hold up to it (the transition
# of a BUFx2_ASAP7_75t_R into about 5 fF at SS, 40 ps, scaled to the other
# corners by that buffer's tables and rounded up). Each data input pin of
# the views carries it as max_transition, so the top's repair buffers the
# long nets to the far tiles, and sign-off holds the top to it.
TILE_INPUT_TRANSITION := slow 40 typical 30 fast 25

# $(1) run folder, $(2) views folder, $(3) ORFS call, $(4) corners,
# $(5) level, $(6) clock transitions given, $(7) 1 to measure them instead,
# $(8) data input transitions
define level_views
	mkdir -p $(2)
	for corner in $(4); do \
	  ( transition_file=; \
	  if [ "$(7)" = 1 ]; then \
	    transition_file=$(1)/clock_transition_$$corner.txt; \
	    $(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_port_transition.tcl \
	      RUN_LOG_NAME_STEM=clock_transition_$$corner ABSTRACT_CORNER=$$corner \
	      ABSTRACT_SOURCE=6_final CLOCK_TRANSITION_FILE=$$transition_file || exit 1; \
	  fi; \
	  $(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_SOURCE=6_final ABSTRACT_VIEW=1 ABSTRACT_CLOCK_TRANSITION='$(6)' \
	    CLOCK_TRANSITION_FILE=$$transition_file ABSTRACT_INPUT_TRANSITION='$(8)' || exit 1; \
	  cp $(1)/$(5)_$$corner.lib $(2)/$(5)_$$corner.lib; \
	  cp $(1)/6_final.spef $(2)/$(5)_$$corner.spef ) > $(1)/views_$$corner.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(foreach corner,$(4),$(1)/views_$(corner).out); \
	[ $$failed = 0 ]
	for mode in func shift; do \
	  $(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$mode HANDOFF_MODE=$$mode HANDOFF_DIR=$(2) || exit 1; \
	done
	cp $(1)/$(5).lef $(2)/$(5).lef
	cp $(1)/6_final.gds $(2)/$(5).gds
	cp $(1)/6_final.v $(2)/$(5).v
	cp $(1)/scan_chains.tsv $(2)/$(5)_scan_chains.tsv
	{ echo "Vt report of $(5), run $(notdir $(1)), commit $$(git rev-parse --short HEAD)"; echo; \
	  cat $(subst /results/,/reports/,$(1))/6_recover.rpt; echo; \
	  VT_ODB=$(1)/6_final.odb openroad -exit -no_init scripts/vt_mix.tcl 2>&1 | grep '^VT'; } > $(2)/$(5)_vt.rpt
	grep -q '^VT PASS' $(2)/$(5)_vt.rpt
endef

$(TILE_RESULTS)/6_final.gds: $(STAMP_DIR)/tile-flow
	rm -rf $(BUILD_DIR)/mlp_tile/*/asap7/mlp_tile/$(TILE_VARIANT)
	$(TILE_ORFS) finish

$(TOP_RESULTS)/6_final.gds: $(STAMP_DIR)/top-flow
	rm -rf $(BUILD_DIR)/mlp_top/*/asap7/mlp_top/$(TOP_VARIANT)
	$(TOP_ORFS) finish

$(TILE_VIEWS)/mlp_tile.lef: $(TILE_RESULTS)_recovered/6_final.gds $(STAMP_DIR)/tile-views
	$(call level_views,$(TILE_RESULTS)_recovered,$(TILE_VIEWS),$(TILE_ORFS) FLOW_VARIANT=$(TILE_VARIANT)_recovered,slow typical fast,mlp_tile,$(TILE_CLOCK_TRANSITION),,$(TILE_INPUT_TRANSITION))

$(STAMP_DIR)/top-views: $(STAMP_DIR)/top-recovery FORCE
	scripts/input_stamp.sh $@ $< $(VIEW_SCRIPTS)

$(TOP_VIEWS)/mlp_top.lef: $(TOP_RESULTS)_eco_recovered/6_final.gds $(STAMP_DIR)/top-views
	$(call level_views,$(TOP_RESULTS)_eco_recovered,$(TOP_VIEWS),$(TOP_ORFS) FLOW_VARIANT=$(TOP_VARIANT)_eco_recovered,slow typical fast,mlp_top,,1)

tile-views: $(TILE_VIEWS)/mlp_tile.lef

top-views: $(TOP_VIEWS)/mlp_top.lef

views: tile-views top-views

# VIEW READ-BACK
# Each level's LEF, Liberty and netlist read back in a fresh session against
# its pin plan and its sign-off run (scripts/read_views.tcl). It needs the
# views and both levels' sign-off reports in build/signoff. Every arc of the
# tile's views at SS and FF is then held against the routed tile's own
# timing with OCV across the clock and data transitions that the views
# cover (scripts/view_arcs.sh), and the top's tile clock pins against that
# clock range at each corner.
views-check:
	failed=0; \
	scripts/read_views.sh mlp_tile mlp_top || failed=1; \
	scripts/view_arcs.sh -odb $(TILE_RESULTS)_recovered/6_final.odb -spef $(TILE_RESULTS)_recovered/6_final.spef \
	  -views $(TILE_VIEWS) -corners "slow fast" -clock '$(TILE_CLOCK_TRANSITION)' \
	  -inputs '$(TILE_INPUT_TRANSITION)' -out build/view_arcs || failed=1; \
	scripts/view_arcs.sh -top-odb $(TOP_RESULTS)_eco_recovered/6_final.odb \
	  -top-spef $(TOP_RESULTS)_eco_recovered/6_final.spef -views $(TILE_VIEWS) \
	  -corners "slow typical fast" -clock '$(TILE_CLOCK_TRANSITION)' -out build/tile_clock_band || failed=1; \
	exit $$failed

# PICTURES
# A DEF of the stage drawn by klayout with the platform's technology and
# colours, read in place. The M2 rails and V1 are hidden.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
IMAGE_STAGE ?= 6_final
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define layout_image
	echo 'read_db $(1)/$(IMAGE_STAGE).odb; write_def $(2)/$(IMAGE_STAGE).def' > $(2)/write_def.tcl
	openroad -exit -no_splash -threads 1 $(2)/write_def.tcl
	klayout -zz -rd design=$(2)/$(IMAGE_STAGE).def -rd lefs="$(IMAGE_LEFS) $(3)" \
	  -rd width=$(4) -rd height=$(5) -rd under="$(6)" -rd out=$(2)/$(IMAGE_STAGE).png \
	  -r $(CURDIR)/flow/scripts/layout_image.py
endef

tile-image:
	$(call layout_image,$(TILE_RESULTS),$(BUILD_DIR)/mlp_tile/reports/asap7/mlp_tile/$(TILE_VARIANT),,1100,330,M1 M2 M3)

# TOP_IMAGE_RUN names another top run folder to draw.
TOP_IMAGE_RUN ?= $(TOP_VARIANT)_eco_recovered

top-image:
	$(call layout_image,$(BUILD_DIR)/mlp_top/results/asap7/mlp_top/$(TOP_IMAGE_RUN),$(BUILD_DIR)/mlp_top/reports/asap7/mlp_top/$(TOP_IMAGE_RUN),$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/mlp_tile.lef,450,1100,M1 M2 M3 M4)

# CLOCK LEAVES
# Every clock leaf of a top stage with its gate, registers and arrival at
# the slow corner (flow/scripts/clock_leaves.tcl), summed up by
# scripts/leaves_summary.py.
LEAVES_STAGE ?= 4_cts

top-leaves:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_leaves.tcl LEAVES_SOURCE=$(LEAVES_STAGE) \
	  LEAVES_OUT=$(CURDIR)/build/leaves_$(TOP_VARIANT)_$(LEAVES_STAGE).tsv RUN_LOG_NAME_STEM=leaves_$(LEAVES_STAGE)
	python3 scripts/leaves_summary.py build/leaves_$(TOP_VARIANT)_$(LEAVES_STAGE).tsv

# STAGE REPORTS
# Slack, worst paths and electrical misses of a placed stage
# (flow/scripts/report_placed.tcl), and its congestion from a global route
# in a scratch session (flow/scripts/report_congestion.tcl), for judging a
# change at placement before anything is routed. Nothing is written back.
REPORT_STAGE ?= 3_place

tile-report-placed:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  REPORT_STAGE_SDC=$(REPORT_STAGE).sdc RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

top-report-placed:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  REPORT_STAGE_SDC=$(REPORT_STAGE).sdc RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

tile-report-congestion:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_congestion.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=congestion_$(REPORT_STAGE)

top-report-congestion:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_congestion.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=congestion_$(REPORT_STAGE)

# CHECKS
# PICTURES
# The floorplan pictures in runs/images: die, tiles, SRAMs and cells of a
# run's database, drawn as boxes.
PICTURE_STAGE ?= 3_place

define picture
	mkdir -p build/images runs/images
	IMAGE_ODB=$(1)/$(PICTURE_STAGE).odb IMAGE_BOXES=build/images/$(2).txt \
	  openroad -no_init -exit -no_splash flow/scripts/dump_boxes.tcl
	klayout -zz -rd boxes=build/images/$(2).txt -rd out=runs/images/$(2).png \
	  -rd width=$(3) -rd height=$(4) -r flow/scripts/boxes_image.py
endef

pictures:
	$(call picture,$(TOP_RESULTS),mlp_top,320,760)
	$(call picture,$(TILE_RESULTS),mlp_tile,760,240)

check-floorplan:
	CHECK_LEVEL=mlp_tile CHECK_ODB=$(TILE_RESULTS)/3_place.odb \
	  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
	CHECK_LEVEL=mlp_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

test:
	scripts/run_checks.sh

# ECO
# A scripted stage on a routed run, against its extracted wires, in a copy
# of the run folder (VARIANT_eco) whose final report and GDS are then made
# again (flow/scripts/eco.tcl). A clock stage comes first: registers far
# from their clock leaf buffer get a buffer of their own, clock gates over
# the slew bound a larger size, group roots far from their trunk tap a
# repeater half way, late groups lose a delay buffer of the tree stage, and
# leaf buffers whose port registers arrive
# over ECO_PORT_SKEW ps after their clock's mean a driver higher up the
# tree. ECO_ROUNDS timing rounds follow, each on the extraction of the
# stage before, since a stage times its new and changed nets without wires.
# Setup is repaired by swapping the cells of the failing paths to SLVT,
# which keeps every wire, hold and slew by buffers and resizing, and hold
# buffers with room to spare are taken off paths that miss setup. The nets
# that the last detailed route left in violation are routed again. The new
# cells are legalised among locked
# cells and routed incrementally, with the wires of the nets they touch
# destroyed first. ECO_PORT_SKEW leaves 14 ps of the specification's
# 44.45 ps (5% of the clk period) for the error of the prediction, and
# ECO_PORT_SKIP names the ports whose registers sign-off's port skew leaves
# out: the scan enable, which the functional mode holds at 0, and the
# resets, which reach only their synchronizers under a max-delay bound.
# The flow's own repair now closes with margins for what routing takes, so
# the ECO is one timing round: each round routes the whole top again, and
# the three rounds of run final_eco took 2 h 52 min.
ECO_ROUNDS ?= 1
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_SLEW_MARGIN ?= 10
ECO_LEAF_REACH ?= 30
ECO_GROUP_WIRE ?= 70
ECO_GROUP_REPEATER ?= BUFx12f_ASAP7_75t_L
ECO_GROUP_LATE ?= 20
ECO_PORT_SKEW ?= 30
ECO_PORT_SKIP ?= scan_en rst_n aresetn
ECO_WIRE_DELAY ?= 0.6
# Long wires get a buffer half way along: on a setup path within the margin,
# a wire of more than ECO_SPLIT_DELAY ps at SS, by ECO_SPLIT_SETUP_BUFFER;
# on any data net, the loads over the slew bound that lie more than
# ECO_SPLIT_LENGTH um from their driver, by ECO_SPLIT_BUFFER. A BUFx4f on
# the setup path took 31 to 35 ps and drove its half wire slowly, so that a
# 49.6 ps wire took 70.5 ps with it (trial final_eco_split, runs/top_eco.rst).
ECO_SPLIT_DELAY ?= 40
ECO_SPLIT_LENGTH ?= 60
ECO_SPLIT_BUFFER ?= BUFx4f_ASAP7_75t_SL
# A split point inside a macro's halo is moved out of it by at most
# ECO_SPLIT_SHIFT um: the tiles' own pins lie on their west edge, so a wire
# from a driver in the channel between two tiles runs inside the halo.
ECO_SPLIT_SHIFT ?= 5
ECO_SPLIT_SETUP_BUFFER ?= BUFx12f_ASAP7_75t_SL
# A buffer on a setup miss whose driver and loads (at most two) all lie
# within ECO_UNBUFFER_REACH um of it is taken out.
ECO_UNBUFFER_REACH ?= 20

# The copy starts with empty logs and reports, since a timing round reads
# the router report of the stage before it.
define level_eco
	rm -rf $(1)_eco $(subst /results/,/logs/,$(1))_eco $(subst /results/,/reports/,$(1))_eco
	cp -r $(1) $(1)_eco
	for round in clock $$(seq 1 $(ECO_ROUNDS)); do \
	  stage=timing; [ $$round = clock ] && stage=clock; \
	  $(2) FLOW_VARIANT=$(3)_eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco_$$round ECO_STAGE=$$stage ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	    ECO_LEAF_REACH=$(ECO_LEAF_REACH) ECO_GROUP_WIRE=$(ECO_GROUP_WIRE) ECO_GROUP_REPEATER=$(ECO_GROUP_REPEATER) \
	    ECO_GROUP_LATE=$(ECO_GROUP_LATE) ECO_PORT_SKEW=$(ECO_PORT_SKEW) ECO_PORT_SKIP='$(ECO_PORT_SKIP)' \
	    ECO_WIRE_DELAY=$(ECO_WIRE_DELAY) ECO_SPLIT_DELAY=$(ECO_SPLIT_DELAY) ECO_SPLIT_LENGTH=$(ECO_SPLIT_LENGTH) \
	    ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER) ECO_SPLIT_SETUP_BUFFER=$(ECO_SPLIT_SETUP_BUFFER) ECO_SPLIT_SHIFT=$(ECO_SPLIT_SHIFT) \
	    ECO_UNBUFFER_REACH=$(ECO_UNBUFFER_REACH) || exit 1; \
	  $(2) FLOW_VARIANT=$(3)_eco do-6_final.sdc do-6_report || exit 1; \
	done
	$(2) FLOW_VARIANT=$(3)_eco do-gds
endef

ECO_VARIABLES = $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_SLEW_MARGIN) \
  $(ECO_LEAF_REACH) $(ECO_GROUP_WIRE) $(ECO_GROUP_REPEATER) $(ECO_GROUP_LATE) $(ECO_PORT_SKEW) $(ECO_PORT_SKIP) $(ECO_WIRE_DELAY) $(ECO_SPLIT_DELAY) \
  $(ECO_SPLIT_LENGTH) $(ECO_SPLIT_BUFFER) $(ECO_SPLIT_SETUP_BUFFER) $(ECO_SPLIT_SHIFT) $(ECO_UNBUFFER_REACH)

$(STAMP_DIR)/tile-eco: $(STAMP_DIR)/tile-flow FORCE
	STAMP_EXTRA="$(ECO_VARIABLES)" scripts/input_stamp.sh $@ $< flow/scripts/eco.tcl

$(STAMP_DIR)/top-eco: $(STAMP_DIR)/top-flow FORCE
	STAMP_EXTRA="$(ECO_VARIABLES)" scripts/input_stamp.sh $@ $< flow/scripts/eco.tcl

$(TILE_RESULTS)_eco/6_final.gds: $(TILE_RESULTS)/6_final.gds $(STAMP_DIR)/tile-eco
	$(call level_eco,$(TILE_RESULTS),$(TILE_ORFS),$(TILE_VARIANT))

$(TOP_RESULTS)_eco/6_final.gds: $(TOP_RESULTS)/6_final.gds $(STAMP_DIR)/top-eco
	$(call level_eco,$(TOP_RESULTS),$(TOP_ORFS),$(TOP_VARIANT))

tile-eco: $(TILE_RESULTS)_eco/6_final.gds

top-eco: $(TOP_RESULTS)_eco/6_final.gds

# LEAKAGE RECOVERY
# Timing is closed with LVT and SLVT first. Then cells with setup room move
# to a higher threshold voltage in a copy of the signed-off run
# (VARIANT_recovered) while setup at SS and hold at SS and FF stay met in the
# functional mode (flow/scripts/recover_leakage.tcl), and its final report
# and GDS are made again. The swaps keep every footprint and wire. Its
# report, 6_recover.rpt, gives the Vt mix, slack and leakage before and
# after, and flow/scripts/mode_timing.tcl adds slack in the shift mode
# before and after. The tile recovers from its routed run, the top from its ECO copy.
# Swaps are tried in batches, largest saving first; a batch that breaks a
# limit is undone and tried again cell by cell. The top's batches are larger
# (about 14,000 candidates against the tile's 1,900), and its setup keeps
# 10 ps of room, since its own flow closes with no margin and sign-off reads
# the top's worst paths a few ps apart from the flow's timer.
TILE_LEAKAGE_BATCH ?= 250
TOP_LEAKAGE_BATCH ?= 1000
TOP_LEAKAGE_SETUP_MARGIN ?= 10

# $(1) run folder, $(2) ORFS call, $(3) variant, $(4) extra variables
define level_recover
	rm -rf $(1)_recovered $(subst /results/,/logs/,$(1))_recovered $(subst /results/,/reports/,$(1))_recovered
	cp -r $(1) $(1)_recovered
	$(2) FLOW_VARIANT=$(3)_recovered run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_timing.tcl \
	  RUN_LOG_NAME_STEM=6_recover_shift_before MODE_TIMING_MODE=shift MODE_TIMING_STATE=before \
	  MODE_TIMING_DIR=$(subst /results/,/reports/,$(1))_recovered
	$(2) FLOW_VARIANT=$(3)_recovered run RUN_SCRIPT=$(CURDIR)/flow/scripts/recover_leakage.tcl \
	  RUN_LOG_NAME_STEM=6_recover $(4)
	$(2) FLOW_VARIANT=$(3)_recovered do-6_report
	$(2) FLOW_VARIANT=$(3)_recovered run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_timing.tcl \
	  RUN_LOG_NAME_STEM=6_recover_shift_after MODE_TIMING_MODE=shift MODE_TIMING_STATE=after \
	  MODE_TIMING_DIR=$(subst /results/,/reports/,$(1))_recovered
	$(2) FLOW_VARIANT=$(3)_recovered do-gds
endef

$(STAMP_DIR)/tile-recovery: $(STAMP_DIR)/tile-flow FORCE
	STAMP_EXTRA="$(TILE_LEAKAGE_BATCH)" scripts/input_stamp.sh $@ $< flow/scripts/recover_leakage.tcl flow/scripts/mode_timing.tcl

$(STAMP_DIR)/top-recovery: $(STAMP_DIR)/top-eco FORCE
	STAMP_EXTRA="$(TOP_LEAKAGE_BATCH) $(TOP_LEAKAGE_SETUP_MARGIN)" scripts/input_stamp.sh $@ $< flow/scripts/recover_leakage.tcl flow/scripts/mode_timing.tcl

$(TILE_RESULTS)_recovered/6_final.gds: $(TILE_RESULTS)/6_final.gds $(STAMP_DIR)/tile-recovery
	$(call level_recover,$(TILE_RESULTS),$(TILE_ORFS),$(TILE_VARIANT),LEAKAGE_BATCH=$(TILE_LEAKAGE_BATCH))

$(TOP_RESULTS)_eco_recovered/6_final.gds: $(TOP_RESULTS)_eco/6_final.gds $(STAMP_DIR)/top-recovery
	$(call level_recover,$(TOP_RESULTS)_eco,$(TOP_ORFS),$(TOP_VARIANT)_eco,LEAKAGE_BATCH=$(TOP_LEAKAGE_BATCH) SETUP_SLACK_MARGIN=$(TOP_LEAKAGE_SETUP_MARGIN))

tile-recover: $(TILE_RESULTS)_recovered/6_final.gds

top-recover: $(TOP_RESULTS)_eco_recovered/6_final.gds

# SIGN-OFF
# Both levels from the RTL to GDS, their views, the sign-off runs and the
# project's own checks. Every step runs, and the target fails at the end if
# any of them failed.
# SIGNOFF_ARGS passes more flags to both runs, such as --record. The tile's
# sign-off runs beside the top's flow, on TILE_SIGNOFF_JOBS threads, which
# NUM_CORES should leave free.
SIGNOFF_JOBS ?= 8
TILE_SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) tile-views
	mkdir -p build/signoff
	failed=0; \
	signoff run signoff/mlp_tile.toml -D run=$(TILE_VARIANT)_recovered -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > build/signoff/mlp_tile.log 2>&1 & tile=$$!; \
	views=0; $(MAKE) top-views || views=1; \
	wait $$tile || failed=1; \
	cat build/signoff/mlp_tile.log; \
	[ $$views = 0 ] || exit 1; \
	signoff run signoff/mlp_top.toml -D run=$(TOP_VARIANT)_eco_recovered -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	TILE_VARIANT=$(TILE_VARIANT)_recovered TOP_VARIANT=$(TOP_VARIANT)_eco_recovered scripts/own_checks.sh || failed=1; \
	$(MAKE) views-check || failed=1; \
	python3 -m pytest tests/test_read_views.py -q || failed=1; \
	exit $$failed

clean-tile:
	rm -rf $(BUILD_DIR)/mlp_tile/*/asap7/mlp_tile/$(TILE_VARIANT)

clean-top:
	rm -rf $(BUILD_DIR)/mlp_top/*/asap7/mlp_top/$(TOP_VARIANT)
