# ============================================================================
# Makefile
# Build of the vpu block from RTL to layout
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7

BUILD    := build
PLATFORM := $(BUILD)/platform/asap7_m7
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
VARIANT  := base
RESULTS  := $(FLOW_DIR)/results/asap7/vpu/$(VARIANT)
LOGS     := $(FLOW_DIR)/logs/asap7/vpu/$(VARIANT)
STAMPS   := $(BUILD)/stamps

# Constraints and flow settings of the release; the speed grade names its own
CONSTRAINTS := constraints
FLOW_CONFIG := flow/config.mk

# The design's RTL files as design.json names them; a configuration may
# name a copy's files as RTL_FILES, and the copies take their names from
# DESIGN_RTL
DESIGN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_FILES  := $(DESIGN_RTL)
# Synthesis builds for the functional mode; the flow's own constraints leave
# the test inputs free for hold repair, which gives false paths from
# test_mode through the reset that would set the clock's aim.
SYNTH_SDC := $(CONSTRAINTS)/func.sdc
SDC_FILES := $(wildcard $(CONSTRAINTS)/*.sdc $(CONSTRAINTS)/*.tcl)
FLOW_SDC  := $(BUILD)/flow_sdc/flow.sdc

# The flow runs from the project root, so that the constraints find the
# files that they source, and one step at a time, since its do- targets
# name steps that depend on each other.
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
        OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

.PHONY: all platform synth floorplan place ci-flow equivalence clean-flow FORCE

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stamp takes the sums of a stage's inputs and changes only when one of
# them does, so a stage is redone after an edit and not after a checkout.
define write_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/%.sha: FORCE
	$(call write_stamp,$(STAGE_INPUTS_$*))

# Every build of the project shares the platform, and so its stamp
PLATFORM_STAMP := $(BUILD)/stamps/platform.sha

$(PLATFORM_STAMP): FORCE
	$(call write_stamp,$(STAGE_INPUTS_platform))

FORCE:

# ============================================================================
# Timing reports of a stage
# ============================================================================

# $(call stage_timing,STAGE,ODB,PARASITICS) times a stage behind the clock
# tree in both modes at both corners and prints the summaries.
define stage_timing
	mkdir -p $(FLOW_DIR)/timing
	for mode in func shift; do for corner in slow fast; do \
	  PLATFORM_DIR=$(PLATFORM) CONSTRAINTS=$(CONSTRAINTS) DESIGN_ODB=$(2) MODE=$$mode CORNER=$$corner \
	    PARASITICS=$(3) TREE_BUILT=1 \
	    REPORT=$(FLOW_DIR)/timing/$(1)_$${mode}_$$corner.rpt \
	    $(PNR) flow/timing_report.tcl > $(FLOW_DIR)/timing/$(1)_$${mode}_$$corner.log; \
	done; done
	cp $(FLOW_DIR)/timing/$(1)_func_slow.rpt $(FLOW_DIR)/timing/$(1)_func.rpt
	grep -h "^mode" $(FLOW_DIR)/timing/$(1)_*_*.rpt
endef

# ============================================================================
# Platform
# ============================================================================

STAGE_INPUTS_platform := flow/derive_platform.py

platform: $(PLATFORM)/CHANGES.txt

$(PLATFORM)/CHANGES.txt: $(PLATFORM_STAMP)
	python3 flow/derive_platform.py $(KIT_PLATFORM) $(PLATFORM)

# ============================================================================
# Synthesis
# ============================================================================

STAGE_INPUTS_synth := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl design.json

synth: $(SYNTH_DIR)/vpu.v

$(SYNTH_DIR)/vpu.v: $(STAMPS)/synth.sha $(PLATFORM)/CHANGES.txt
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(PLATFORM) $(SYNTH_SDC) $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 flow/cell_report.py $(SYNTH_DIR)/vpu.v | tee $(SYNTH_DIR)/cell_report.txt

# ============================================================================
# Floorplan: outline, pins, scan swap, macros, taps and grid
# ============================================================================

# The routing layers and capacities of fastroute.tcl are set with the
# floorplan and kept in the database, so they are inputs of this stage.
STAGE_INPUTS_floorplan := flow/config.mk flow/floorplan_init.tcl flow/dont_use.tcl flow/pins.tcl \
  flow/macro_row.tcl flow/macro_place.tcl flow/scan_replace.tcl flow/tapcell.tcl \
  flow/pdn.tcl flow/supply_pins.tcl flow/fastroute.tcl $(SDC_FILES) $(FLOORPLAN_INPUTS)

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/vpu.v $(STAMPS)/floorplan.sha $(FLOW_SDC)
	rm -rf $(FLOW_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan

# The flow's constraints leave scan_en and test_mode free, so that shift
# paths get hold repair too. Left free, test_mode also opens false paths
# through the reset bypass to the ports, which no mode has. The flow
# therefore reads a copy with test_mode held low, outside the sources. The
# copy keeps its date when its content is unchanged, so that a checkout
# alone does not redo the layout.
$(FLOW_SDC): $(CONSTRAINTS)/flow.sdc
	mkdir -p $(dir $@)
	sed '/^source .*common\.tcl$$/i # Test mode off: the reset bypass is no functional path\nset_case_analysis 0 [get_ports test_mode]\n' $< > $@.new
	grep -q "^set_case_analysis 0 \[get_ports test_mode\]" $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Placement: global placement, scan stitching, setup repair and detail placement
# ============================================================================

STAGE_INPUTS_global_place := flow/config.mk flow/scan_stitch.tcl
STAGE_INPUTS_place := flow/config.mk flow/dont_use.tcl flow/place_repair.tcl flow/place_done.tcl \
  flow/repair_report.tcl $(SDC_FILES)

# Global placement with the chains stitched: the end of the CI flow
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_DIR)/timing/func.rpt

# The flow's own repair after placement also pads hold under ideal clocks,
# so setup alone is repaired here, and the clock tree step, which reads
# 3_place.odb, takes the repaired placement.
$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $@ $(RESULTS)/3_place.odb

# Timing of the placed design in each mode at the slow corner, and a picture
$(FLOW_DIR)/timing/func.rpt: $(RESULTS)/3_6_place_repair_timing.odb flow/timing_report.tcl \
  flow/slow_corner.tcl flow/picture.tcl
	mkdir -p $(FLOW_DIR)/timing
	for mode in func shift; do \
	  PLATFORM_DIR=$(PLATFORM) CONSTRAINTS=$(CONSTRAINTS) DESIGN_ODB=$< MODE=$$mode \
	    REPORT=$(FLOW_DIR)/timing/$$mode.rpt \
	    $(PNR) flow/timing_report.tcl > $(FLOW_DIR)/timing/$$mode.log; \
	done
	grep -h "^mode" $(FLOW_DIR)/timing/func.rpt $(FLOW_DIR)/timing/shift.rpt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(FLOW_DIR)/def/6_detail_place.def \
	  IMAGE=$(FLOW_DIR)/placement.png openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log

# ============================================================================
# Clock tree: trunk, balanced tree and repair behind it
# ============================================================================

STAGE_INPUTS_cts := flow/config.mk flow/cts.tcl flow/cts_done.tcl flow/scan_reorder.tcl \
  flow/repair_report.tcl $(SDC_FILES)

cts: $(FLOW_DIR)/timing/cts_func.rpt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_6_place_repair_timing.odb $(STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts

# Timing behind the tree in each mode at both corners
$(FLOW_DIR)/timing/cts_func.rpt: $(RESULTS)/4_cts.odb flow/timing_report.tcl flow/slow_corner.tcl
	$(call stage_timing,cts,$<,placement)

# ============================================================================
# Routing: global route with repair, detailed route and fill cells
# ============================================================================

STAGE_INPUTS_grt   := flow/config.mk flow/fastroute.tcl flow/global_route_done.tcl $(SDC_FILES)
STAGE_INPUTS_route := flow/config.mk flow/detail_route_done.tcl

.PHONY: grt route gds views cts

grt: $(FLOW_DIR)/timing/grt_func.rpt

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

$(FLOW_DIR)/timing/grt_func.rpt: $(RESULTS)/5_1_grt.odb flow/timing_report.tcl flow/slow_corner.tcl
	$(call stage_timing,grt,$<,global_routing)

route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(FLOW_DIR)/timing/grt_func.rpt $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell

# ============================================================================
# ECO: delay cells on the hold endpoints that remain after routing
# ============================================================================

STAGE_INPUTS_eco := flow/config.mk flow/eco.tcl flow/eco_hold.tcl flow/extract.tcl \
  flow/write_def.tcl flow/slow_corner.tcl $(SDC_FILES)

ECO_DIR    := $(FLOW_DIR)/eco
ECO_ROUNDS := 3
ECO_HOLD_TARGET_PS := $(shell sed -n 's/^export ECO_HOLD_TARGET_PS *= *//p' flow/config.mk)

.PHONY: eco

eco: $(RESULTS)/5_route.odb

# Extraction runs in openroad on the layout's DEF (see extract.tcl)
EXTRACT := openroad -no_splash -exit flow/extract.tcl

# $(call eco_timing,ODB,FOLDER) extracts a routed step and lists its hold
# endpoints under the target in each mode at each corner, a session each.
define eco_timing
	mkdir -p $(2)
	DESIGN_ODB=$(1) DESIGN_DEF=$(2)/layout.def $(PNR) flow/write_def.tcl > $(2)/def.log
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(2)/layout.def SPEF=$(2)/layout.spef $(EXTRACT) > $(2)/extract.log
	pids=""; \
	for mode in func shift; do for corner in fast typical slow; do \
	  PLATFORM_DIR=$(PLATFORM) CONSTRAINTS=$(CONSTRAINTS) DESIGN_ODB=$(1) SPEF=$(2)/layout.spef \
	    MODE=$$mode CORNER=$$corner \
	    HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) ENDPOINTS=$(2)/$${mode}_$$corner.txt \
	    $(PNR) flow/eco_hold.tcl > $(2)/$${mode}_$$corner.log & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid; done
	grep -h "^ECO timing" $(2)/*.log
endef

# Round one always runs, so that the log of each layout tells what the ECO
# added. A further round follows only while endpoints stay under the target.
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	rm -rf $(ECO_DIR)
	input=5_3_fillcell.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory eco-timing ECO_ODB=$(RESULTS)/$$input ECO_TIMING_DIR=$(ECO_DIR)/round$$round; \
	  if [ $$round -gt 1 ] && ! cat $(ECO_DIR)/round$$round/*.txt | grep -q .; then break; fi; \
	  ECO_INPUT=$$input ECO_OUTPUT=5_4_eco_$$round.odb HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) \
	    ECO_ENDPOINTS="$$(ls $(ECO_DIR)/round$$round/*.txt)" \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round; \
	  grep -h "ECO: " $(LOGS)/5_4_eco_$$round.log; \
	  input=5_4_eco_$$round.odb; \
	  if ! cat $(ECO_DIR)/round$$round/*.txt | grep -q .; then break; fi; \
	done; \
	cp $(RESULTS)/$$input $@
	$(ORFS) do-5_route.sdc

.PHONY: eco-timing
eco-timing:
	test -n "$(ECO_HOLD_TARGET_PS)"
	$(call eco_timing,$(ECO_ODB),$(ECO_TIMING_DIR))

# ============================================================================
# Finish: fill, final report with extraction, and the merged GDS
# ============================================================================

STAGE_INPUTS_final := flow/config.mk flow/extract.tcl

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.def $(FLOW_DIR)/def/10_final.def
	cp $(RESULTS)/6_final.odb $(FLOW_DIR)/def/10_final.odb
	mkdir -p $(FLOW_DIR)/timing
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(RESULTS)/6_final.def SPEF=$(FLOW_DIR)/timing/final.spef \
	  $(EXTRACT) > $(FLOW_DIR)/timing/final_extract.log
	$(call stage_timing,final,$(RESULTS)/6_final.odb,$(FLOW_DIR)/timing/final.spef)

# ============================================================================
# Hand-off views: GDS, abstract, netlist, parasitics, Liberty, constraints
# ============================================================================

# The views are those of the release layout unless another layout's
# results, views and sign-off record are named (engineering change 1).
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK    ?= $(BUILD)/views_work
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift

# The views' slack is held to the sign-off run of the same layout; another
# run's record can be named for trials.
VIEWS_RECORD ?= $(BUILD)/signoff/vpu/report.json

# Table interpolation left at most 1.2 ps between the model and the block
VIEWS_PORT_TOLERANCE_PS ?= 5

VIEW_FILES := vpu.gds vpu.lef vpu.v vpu_func.sdc vpu_shift.sdc derive_platform.py \
  $(foreach corner,$(VIEWS_CORNERS),vpu_$(corner).spef vpu_$(corner).lib)
VIEW_CHECKS := check-view-layers check-view-abstract check-view-sdc check-view-timing check-view-liberty

.PHONY: views check-views $(VIEW_CHECKS) check-views-selftest

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) check-views

# Layout, netlist and the stack derivation as they are
$(VIEWS_DIR)/vpu.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/vpu.v: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_RESULTS)/6_final.v $@

$(VIEWS_DIR)/derive_platform.py: flow/derive_platform.py
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/vpu.lef: $(VIEWS_RESULTS)/6_final.gds flow/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	DESIGN_ODB=$(VIEWS_RESULTS)/6_final.odb LEF_OUT=$@ \
	  $(PNR) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log

# Parasitics as sign-off extracts them; the kit has one RC corner, so the
# other corners' files are copies of the slow one.
$(VIEWS_DIR)/vpu_slow.spef: $(VIEWS_RESULTS)/6_final.gds flow/extract.tcl
	mkdir -p $(VIEWS_WORK)
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(VIEWS_RESULTS)/6_final.def SPEF=$@.new $(EXTRACT) > $(VIEWS_WORK)/spef.log
	mv $@.new $@

$(VIEWS_DIR)/vpu_typical.spef $(VIEWS_DIR)/vpu_fast.spef: $(VIEWS_DIR)/vpu_slow.spef
	cp $< $@

# Constraints of each mode, written by the timer on the final layout
$(VIEWS_DIR)/vpu_%.sdc: $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/vpu_slow.spef $(SDC_FILES) \
  flow/views_sdc.tcl flow/views_libraries.tcl
	PLATFORM_DIR=$(PLATFORM) CONSTRAINTS=$(CONSTRAINTS) DESIGN_ODB=$(VIEWS_RESULTS)/6_final.odb \
	  SPEF=$(VIEWS_DIR)/vpu_slow.spef MODE=$* SDC_OUT=$@.new $(PNR) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log
	mv $@.new $@

# Timing model of each corner, one session a corner. The router writes it,
# because the timer's own writer leaves the derates out of every setup and
# hold arc, and writes each clock-to-output arc from the late path alone.
# The router's writer drops arcs between two outputs of a cell, so the same
# session measures what they add to each input's setup and hold, and those
# tables are moved by it.
$(VIEWS_DIR)/vpu_%.lib: $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/vpu_%.spef $(VIEWS_DIR)/vpu_func.sdc \
  flow/views.tcl flow/views_libraries.tcl flow/views_pad_liberty.py scripts/tab_file.py
	PLATFORM_DIR=$(PLATFORM) DESIGN_ODB=$(VIEWS_RESULTS)/6_final.odb SPEF=$(VIEWS_DIR)/vpu_$*.spef \
	  CORNER=$* SDC=$(VIEWS_DIR)/vpu_func.sdc MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc \
	  LIB_OUT=$(VIEWS_WORK)/written_$*.lib PADS=$(VIEWS_WORK)/pads_$*.tsv \
	  $(PNR) flow/views.tcl > $(VIEWS_WORK)/liberty_$*.log
	python3 flow/views_pad_liberty.py --liberty $(VIEWS_WORK)/written_$*.lib --pads $(VIEWS_WORK)/pads_$*.tsv \
	  --out $@.new > $(VIEWS_WORK)/pads_$*.log
	mv $@.new $@

# OpenSTA leaves the registers behind a clock gate untimed where the gate's
# enable or test enable is held, because of the condition on the gate's
# clock arc. The timing check reads a copy of the sequential libraries
# without it.
VIEWS_SEQ_DIR := $(VIEWS_WORK)/liberty

$(VIEWS_SEQ_DIR)/copied: $(PLATFORM)/CHANGES.txt
	mkdir -p $(VIEWS_SEQ_DIR)
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_{L,SL,R}VT_{SS,TT,FF}_nldm_220123.lib; do \
	  sed '/timing_type : combinational/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $$lib \
	    > $(VIEWS_SEQ_DIR)/$$(basename $$lib); \
	done
	touch $@

# ----------------------------------------------------------------------------
# Checks of the views against the block
# ----------------------------------------------------------------------------

check-views: $(VIEW_CHECKS)

check-view-layers: $(VIEWS_DIR)/vpu.gds
	python3 scripts/check_layers.py --gds $< --layer-map $(KIT_PLATFORM)/KLayout/asap7.lyt

check-view-abstract: $(VIEWS_DIR)/vpu.lef
	python3 scripts/check_view_abstract.py --lef $< --def $(VIEWS_RESULTS)/6_final.def

check-view-sdc: $(VIEWS_DIR)/vpu_func.sdc $(VIEWS_DIR)/vpu_shift.sdc
	python3 scripts/check_view_sdc.py $^

# The netlist, parasitics and constraints in a fresh session of each mode
# and corner
check-view-timing: $(addprefix $(VIEWS_DIR)/,vpu.v vpu_func.sdc vpu_shift.sdc $(VIEWS_CORNERS:%=vpu_%.spef)) \
  $(VIEWS_SEQ_DIR)/copied flow/views_timing.tcl flow/views_libraries.tcl
	mkdir -p $(VIEWS_WORK)/timing
	printf "mode\tcorner\tsetup_ps\thold_ps\n" > $(VIEWS_WORK)/timing/slack.tsv
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM) SEQ_DIR=$(VIEWS_SEQ_DIR) NETLIST=$(VIEWS_DIR)/vpu.v \
	    SPEF=$(VIEWS_DIR)/vpu_$$corner.spef SDC=$(VIEWS_DIR)/vpu_$$mode.sdc MODE=$$mode CORNER=$$corner \
	    REPORT=$(VIEWS_WORK)/timing/slack.tsv \
	    sta -threads $(THREADS) -no_splash -exit flow/views_timing.tcl \
	    > $(VIEWS_WORK)/timing/$${mode}_$$corner.log; \
	done; done
	python3 scripts/check_view_timing.py --record $(VIEWS_RECORD) --def $(VIEWS_RESULTS)/6_final.def \
	  --slacks $(VIEWS_WORK)/timing/slack.tsv --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS)

# The port slack of the model against the block's, at each corner
check-view-liberty: $(addprefix $(VIEWS_DIR)/,vpu.v vpu_func.sdc $(foreach corner,$(VIEWS_CORNERS),vpu_$(corner).lib vpu_$(corner).spef)) \
  flow/views_ports.tcl flow/views_libraries.tcl
	mkdir -p $(VIEWS_WORK)/ports
	failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM) CORNER=$$corner NETLIST=$(VIEWS_DIR)/vpu.v SPEF=$(VIEWS_DIR)/vpu_$$corner.spef \
	    SDC=$(VIEWS_DIR)/vpu_func.sdc REPORT=$(VIEWS_WORK)/ports/block_$$corner.tsv \
	    $(PNR) flow/views_ports.tcl > $(VIEWS_WORK)/ports/block_$$corner.log; \
	  PLATFORM_DIR=$(PLATFORM) CORNER=$$corner NETLIST=$(VIEWS_DIR)/vpu.v MODEL=$(VIEWS_DIR)/vpu_$$corner.lib \
	    SDC=$(VIEWS_DIR)/vpu_func.sdc REPORT=$(VIEWS_WORK)/ports/model_$$corner.tsv \
	    $(PNR) flow/views_ports.tcl > $(VIEWS_WORK)/ports/model_$$corner.log; \
	  python3 scripts/check_view_liberty.py --corner $$corner --tolerance-ps $(VIEWS_PORT_TOLERANCE_PS) \
	    --block $(VIEWS_WORK)/ports/block_$$corner.tsv --model $(VIEWS_WORK)/ports/model_$$corner.tsv || failed=1; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bad cases of the view checks
# ----------------------------------------------------------------------------

VIEWS_CASES := tests/cases

# Each check must miss on its bad case with exit status 1
check-views-selftest:
	@mkdir -p $(OWN_CHECKS_LOG)
	@$(call expect_miss,python3 scripts/check_view_abstract.py --lef $(VIEWS_CASES)/views_abstract/block.lef \
	  --def $(VIEWS_CASES)/views_abstract/block.def,view_abstract,"FAIL abstract: 4 differences")
	@$(call expect_miss,python3 scripts/check_view_sdc.py $(VIEWS_CASES)/views_sdc/sources_outside.sdc,view_sdc,\
	  "FAIL sdc: 4 faults")
	@$(call expect_miss,python3 scripts/check_view_timing.py --record $(VIEWS_CASES)/views_timing/report.json \
	  --def $(VIEWS_CASES)/views_timing/block.def --slacks $(VIEWS_CASES)/views_timing/far_hold.tsv \
	  --modes func shift --corners slow fast,view_timing,"FAIL timing: 1 of 8 slacks are over 25.0 ps off")
	@$(call expect_miss,python3 scripts/check_view_timing.py --record $(VIEWS_CASES)/views_timing/report.json \
	  --def $(VIEWS_CASES)/views_timing/other_block.def --slacks $(VIEWS_CASES)/views_timing/far_hold.tsv \
	  --modes func shift --corners slow fast,view_timing_record,"is of another layout")
	@$(call expect_miss,python3 scripts/check_view_liberty.py --corner slow --tolerance-ps 5 \
	  --block $(VIEWS_CASES)/views_liberty/block.tsv --model $(VIEWS_CASES)/views_liberty/model.tsv,view_liberty,\
	  "FAIL liberty: 2 port arcs")
	@echo "view checks reject their bad cases"

# The router's model writer does not follow an arc between two outputs of a
# cell, so a path from B through CON to SN of a full adder is timed from B
# to SN alone. This case shows it on one adder with the writer's own model,
# and fails as long as the writer drops the arc. The views are moved by the
# measured difference instead (views_pad_liberty.py).
VIEWS_ADDER_CASE := $(VIEWS_WORK)/adder_case

.PHONY: views-adder-case

views-adder-case:
	mkdir -p $(VIEWS_ADDER_CASE)
	for mode in block model; do \
	  PLATFORM_DIR=$(PLATFORM) MODE=$$mode MODEL=$(VIEWS_ADDER_CASE)/adder_model.lib \
	    $(PNR) $(VIEWS_CASES)/views_liberty_adder/case.tcl > $(VIEWS_ADDER_CASE)/$$mode.log || exit 1; \
	done
	tail -qn 1 $(VIEWS_ADDER_CASE)/block.log $(VIEWS_ADDER_CASE)/model.log | awk -F '\t' \
	  '{ slack[$$1] = $$2 } \
	   END { difference = slack["model"] - slack["block"]; \
	         printf "adder case: setup slack of b %.2f ps in the model, %.2f ps in the block\n", slack["model"], slack["block"]; \
	         exit (difference > $(VIEWS_PORT_TOLERANCE_PS) || difference < -$(VIEWS_PORT_TOLERANCE_PS) || !("block" in slack) || !("model" in slack)) }'

# ============================================================================
# CI flow: through global placement, with its checks
# ============================================================================

ci-flow: $(FLOW_DIR)/ci/vpu.v

$(FLOW_DIR)/ci/vpu.v: $(RESULTS)/3_3_place_gp.odb flow/ci_checks.tcl flow/slow_corner.tcl
	mkdir -p $(FLOW_DIR)/ci
	PLATFORM_DIR=$(PLATFORM) DESIGN_ODB=$< SDC=$(RESULTS)/2_floorplan.sdc \
	  NETLIST=$@.new REPORT=$(FLOW_DIR)/ci/checks.rpt \
	  $(PNR) flow/ci_checks.tcl > $(FLOW_DIR)/ci/checks.log
	if grep -n $(PNR_LOG_FAILURES) $(LOGS)/*.log $(FLOW_DIR)/ci/checks.log; then \
	  echo "CI flow: constraint or timing faults in the logs above"; exit 1; fi
	if grep -n "^FAIL" $(FLOW_DIR)/ci/checks.rpt; then \
	  echo "CI flow: layout checks failed"; exit 1; fi
	mv $@.new $@
	echo "CI flow: pass"

# ============================================================================
# Equivalence of the CI flow's netlist with the RTL
# ============================================================================

# The checker refuses inputs behind a link and in its own folder, so it runs
# in the real build folder with its inputs one folder below.
EQUIV_DIR  := $(BUILD)/equiv
EQUIV_LIBS := $(foreach flavour,LVT SLVT RVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib)) \
  $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip \
  $(foreach lib,$(EQUIV_LIBS),'in/lib/$(notdir $(lib:.gz=))')))

export EQUIV_JOB = $(call equiv_job,in/reference.v,in/vpu.v,$(EQUIV_LIB_LIST),in/hints)

# $(call equivalence_run,FOLDER,NETLIST,HINTS,RTL_FILES) proves NETLIST,
# without its scan outputs, equal to the RTL, in FOLDER with the inputs below
define equivalence_run
	rm -rf $(1)
	mkdir -p $(1)/in/lib
	for lib in $(EQUIV_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(1)/in/lib/$$(basename $$lib .gz) ;; \
	                *) cp $$lib $(1)/in/lib/ ;; esac; \
	done
	cp -r $(3) $(1)/in/hints
	python3 flow/netlist_without_port.py scan_out $(2) > $(1)/in/vpu.v
	$(SYNTH_REFERENCE) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1
	echo "$$EQUIV_JOB" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) job.yaml
endef

equivalence: $(FLOW_DIR)/ci/vpu.v $(SYNTH_DIR)/vpu.v
	$(call equivalence_run,$(EQUIV_DIR),$(FLOW_DIR)/ci/vpu.v,$(SYNTH_DIR)/hints,$(RTL_FILES))

# ============================================================================
# Own checks of targets that sign-off does not measure
# ============================================================================

OWN_CHECKS_LOG := $(BUILD)/own_checks
FINAL_DEF      := $(RESULTS)/6_final.def
FINAL_GDS      := $(RESULTS)/6_final.gds
FINAL_SPEF     := $(FLOW_DIR)/timing/final.spef
POWER_TABLE     = $(SIGNOFF_OUT)/power/instances.tsv

.PHONY: check-layers check-tracks check-vt check-clock-tree check-macro-power check-spares check-own-selftest

# The kit's own layer map still names M8, M9, V7 and V8; the derived one does not.
check-layers:
	python3 scripts/check_layers.py --gds $(FINAL_GDS) --layer-map $(KIT_PLATFORM)/KLayout/asap7.lyt

check-tracks:
	python3 scripts/check_tracks.py --def $(FINAL_DEF) --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef

check-vt:
	python3 scripts/check_vt.py $(FINAL_DEF)

check-clock-tree:
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(CONSTRAINTS)/func.sdc \
	  openroad -no_splash -exit scripts/check_clock_tree.tcl

check-macro-power:
	python3 scripts/check_macro_power.py $(POWER_TABLE)

# Spare cells of a layout that has them; a metal change names the ones it used
SPARES_USED ?=

check-spares:
	python3 scripts/check_spares.py --def $(FINAL_DEF) \
	  --lef $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeregfile_128x64.lef \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

# Each check must miss on its bad case with exit status 1, not 2, which
# would only mean that it could not run.
expect_miss = status=0; $(1) > $(OWN_CHECKS_LOG)/$(2).log 2>&1 || status=$$?; \
  if [ $$status -ne 1 ]; then cat $(OWN_CHECKS_LOG)/$(2).log; \
    echo "$(2): exit status $$status on its bad case, not 1"; exit 1; fi; \
  grep -F $(3) $(OWN_CHECKS_LOG)/$(2).log

check-own-selftest:
	@mkdir -p $(OWN_CHECKS_LOG)
	@$(call expect_miss,python3 scripts/check_layers.py --gds tests/cases/check_layers/above_m7.txt \
	  --layer-map $(KIT_PLATFORM)/KLayout/asap7.lyt,layers,"FAIL layers: shapes on 2 forbidden")
	@$(call expect_miss,python3 scripts/check_tracks.py --def tests/cases/check_tracks/wide_straps.def \
	  --tech-lef $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef,tracks,"FAIL tracks: straps take over 20% of the tracks on M7")
	@$(call expect_miss,python3 scripts/check_vt.py tests/cases/check_vt/slvt_heavy.v,vt,"FAIL vt: SLVT is 37.5% of 8 cells")
	@$(call expect_miss,python3 scripts/check_macro_power.py tests/cases/check_macro_power/low_macro.tsv,macro_power,\
	  "gen_bank[3].u_bank.u_sram_meta.u_macro")
	@status=0; python3 scripts/check_macro_power.py tests/cases/check_macro_power/garbled.tsv \
	  > $(OWN_CHECKS_LOG)/macro_power_garbled.log || status=$$?; \
	  grep -F "line 6 of" $(OWN_CHECKS_LOG)/macro_power_garbled.log; test $$status -eq 2
	@$(call expect_miss,PLATFORM_DIR=$(KIT_PLATFORM) DESIGN_DEF=tests/cases/check_clock_tree/far_sinks.def \
	  SPEF=tests/cases/check_clock_tree/far_sinks.spef SDC=tests/cases/check_clock_tree/far_sinks.sdc \
	  openroad -no_splash -exit scripts/check_clock_tree.tcl,clock_tree,"core_clk skew 507.1 ps is over 80 ps")
	@$(call expect_miss,python3 scripts/check_mask_changes.py --before tests/cases/check_mask_changes/before.txt \
	  --after tests/cases/check_mask_changes/after.txt --layer-map $(KIT_PLATFORM)/KLayout/asap7.lyt \
	  --allowed M2 M3 M4 V1 V2 V3,mask_changes,"FAIL masks: M1 (19/0) and M5 (50/0) changed and may not")
	@$(call expect_miss,python3 scripts/check_spares.py --def tests/cases/check_spares/short_cluster.def \
	  --lef $(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef,spares,"FAIL spares: spare inputs not tied low: 1 of 48")
	@$(call expect_miss,python3 scripts/compare_outputs.py --list tests/cases/compare_outputs/list.txt \
	  --before tests/cases/compare_outputs/before --after tests/cases/compare_outputs/after \
	  --layer-map $(KIT_PLATFORM)/KLayout/asap7.lyt,compare_outputs,"FAIL outputs: 1 of 2 files differ")
	@echo "own checks reject their bad cases"

# ============================================================================
# Own simulations: four-state reset check and scan shift
# ============================================================================

include tools/sim_checks.mk

# ============================================================================
# Whole sign-off: every stage to GDS, the sign-off command, the own checks
# ============================================================================

SIGNOFF_OUT  := $(BUILD)/signoff/vpu
FINAL_NETLIST := $(RESULTS)/6_final.v
OWN_FINAL_CHECKS := check-layers check-tracks check-vt check-clock-tree check-macro-power check-floorplan

.PHONY: signoff signoff-vpu signoff-eco1

# Release 1.1, the change on it, the speed grade, the spare-cell base and
# change 2 on it, the grade's spare-cell base and change 2 on it, and
# change 3 on both grades, each judged whatever the others give
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-vpu || { echo "signoff: vpu FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-eco1 || { echo "signoff: vpu_eco1 FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-g900 || { echo "signoff: vpu_g900 FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-spare || { echo "signoff: vpu_spare FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-eco2 || { echo "signoff: vpu_eco2 FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-g900-spare || { echo "signoff: vpu_g900_spare FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-g900-eco2 || { echo "signoff: vpu_g900_eco2 FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-eco3 || { echo "signoff: vpu_eco3 FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-g900-eco3 || { echo "signoff: vpu_g900_eco3 FAILED"; failed=1; }; \
	test $$failed -eq 0

# The sign-off run writes the power table that the macro power check reads,
# so the own checks follow it. Every step runs, and any failure fails.
# The views are checked against this run's sign-off record, so they follow it.
# SIGNOFF_ARGS passes options such as --record to the sign-off command.
signoff-vpu: gds
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || failed=1; \
	for step in $(OWN_FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory xcheck-netlist scan-shift SIM_NETLIST=$(FINAL_NETLIST) || failed=1; \
	$(MAKE) --no-print-directory views || { echo "signoff: views FAILED"; failed=1; }; \
	test $$failed -eq 0

# ============================================================================
# Layout figures for the documents
# ============================================================================

# Figures of the final layout and its sign-off run for the integration notes
# and the plan's risks. Nothing is judged, but an input that cannot be read
# fails the target. RISK_RUN names the run in the run table. The session
# runs in openroad on the DEF, because the router's timer counts output
# budgets from the reference pin's early latency (see the script).
RISK_DIR        ?= $(BUILD)/risk
RISK_DEF        ?= $(FINAL_DEF)
RISK_SPEF       ?= $(FINAL_SPEF)
RISK_RECORD     ?= $(SIGNOFF_OUT)/report.json
RISK_POWER      ?= $(SIGNOFF_OUT)/power/instances.tsv
RISK_CONGESTION ?= $(FLOW_DIR)/reports/asap7/vpu/base/congestion.rpt

.PHONY: risk-figures

risk-figures: $(VIEWS_SEQ_DIR)/copied
	test -n "$(RISK_RUN)"
	mkdir -p $(RISK_DIR)
	for corner in slow fast; do \
	  PLATFORM_DIR=$(PLATFORM) SEQ_DIR=$(VIEWS_SEQ_DIR) DESIGN_DEF=$(RISK_DEF) SPEF=$(RISK_SPEF) \
	    CORNER=$$corner RUN=$(RISK_RUN) RECORD=$(RISK_RECORD) POWER_TABLE=$(RISK_POWER) \
	    CONGESTION=$(RISK_CONGESTION) FIGURES=$(RISK_DIR)/figures_$$corner.txt \
	    openroad -threads $(THREADS) -no_splash -exit scripts/risk_figures.tcl > $(RISK_DIR)/figures_$$corner.log; \
	done
	cat $(RISK_DIR)/figures_slow.txt $(RISK_DIR)/figures_fast.txt > $(RISK_DIR)/figures.txt
	cat $(RISK_DIR)/figures.txt

# ============================================================================
# Engineering change 1: the patched copy and its synthesis
# ============================================================================

# The frozen sources stay as they are, so that the release-1.1 layout is
# rebuilt unchanged. The change is a series of patches in eco/, applied in
# order to a copy of the sources, whose model then writes the copy's own
# vector file. Another folder can be named for trials.
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     ?= $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(DESIGN_RTL))
ECO1_SYNTH   := $(ECO1_DIR)/synth

STAGE_INPUTS_eco1_source := $(ECO1_PATCHES) scripts/copy_design.py design.json \
  $(shell find rtl tb model -type f -not -name '*.pyc')

# $(call patched_copy,FOLDER,PATCHES,DESIGN_OPTIONS) copies the sources to
# FOLDER, applies PATCHES in order, writes the copy's vectors with its own
# model and the copy's design.json
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model design.json $(1)/
	for patch in $(2); do \
	  echo "patched copy: $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch; \
	done
	cd $(1) && python3 model/gen_vectors.py > gen_vectors.log
	python3 scripts/copy_design.py --source $(1) --out $@.new $(3)
	mv $@.new $@
endef

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(STAMPS)/eco1_source.sha
	$(call patched_copy,$(ECO1_SRC),$(ECO1_PATCHES))

# Synthesis of the patched sources by the project's own script, redone
# when the copy's RTL changes
STAGE_INPUTS_eco1_synth = $(ECO1_RTL) tools/synth.tcl $(SDC_FILES)

eco1-synth: $(ECO1_SYNTH)/vpu.v

$(STAMPS)/eco1_synth.sha: $(ECO1_SRC)/design.json

# $(call copy_synthesis,FOLDER,RTL_FILES) synthesizes a patched copy
define copy_synthesis
	rm -rf $(1)
	mkdir -p $(1)
	$(SYNTH) $(PLATFORM) $(SYNTH_SDC) $(1) $(2) 2>&1 | tee $(1)/synth.log
	python3 flow/cell_report.py $(1)/vpu.v | tee $(1)/cell_report.txt
endef

$(ECO1_SYNTH)/vpu.v: $(STAMPS)/eco1_synth.sha $(PLATFORM)/CHANGES.txt
	$(call copy_synthesis,$(ECO1_SYNTH),$(ECO1_RTL))

# ============================================================================
# Engineering change 1: the change on the routed release layout
# ============================================================================

# The flow's own steps run in a variant of their own, so that the release's
# results stay as they are. The release's final layout is copied as the
# start, which sign-off's frozen check compares the changed layout with.
ECO1_VARIANT := eco1
ECO1_RESULTS := $(FLOW_DIR)/results/asap7/vpu/$(ECO1_VARIANT)
ECO1_LOGS    := $(FLOW_DIR)/logs/asap7/vpu/$(ECO1_VARIANT)
ECO1_START   := $(ECO1_DIR)/start
ECO1_ORFS    := $(ORFS) FLOW_VARIANT=$(ECO1_VARIANT)
ECO1_LEFS    := $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef

.PHONY: eco1-start eco1-grt eco1-route eco1-gds eco1-timing

eco1-start: $(ECO1_RESULTS)/eco1_1_start.odb

$(ECO1_RESULTS)/eco1_1_start.odb: $(RESULTS)/6_final.gds
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_START)
	mkdir -p $(ECO1_RESULTS) $(ECO1_START)
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	cp $(RESULTS)/6_final.def $(ECO1_START)/vpu.def
	cp $(RESULTS)/6_final.v $(ECO1_START)/vpu.v
	cp $(FLOW_DIR)/scan_chains.txt $(ECO1_START)/scan_chains.txt
	cp $(RESULTS)/6_final.odb $@

# Cells and nets of the new registers' cones, from the patched synthesis
$(ECO1_DIR)/cones.tcl: $(ECO1_SYNTH)/vpu.v $(ECO1_RESULTS)/eco1_1_start.odb flow/eco1_cones.py
	python3 flow/eco1_cones.py --patched $(ECO1_SYNTH)/vpu.v --layout $(ECO1_START)/vpu.v \
	  --lef $(ECO1_LEFS) --out $@.new | tee $(ECO1_DIR)/cones.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Logic, placement, scan, clock, repair and the incremental global route,
# a database after each step. The change is judged here, before the router. The
# start is a prerequisite of its own, since the cones can stay the same
# while the release layout under them changes.
STAGE_INPUTS_eco1_edit := flow/config.mk flow/eco1.tcl $(SDC_FILES)

eco1-grt: $(ECO1_RESULTS)/eco1_7_grt.odb

$(ECO1_RESULTS)/eco1_7_grt.odb: $(ECO1_RESULTS)/eco1_1_start.odb $(ECO1_DIR)/cones.tcl $(STAMPS)/eco1_edit.sha
	ECO1_CONES=$(CURDIR)/$(ECO1_DIR)/cones.tcl ECO1_CHAINS_IN=$(CURDIR)/$(ECO1_START)/scan_chains.txt \
	  ECO1_CHAINS_OUT=$(CURDIR)/$(ECO1_DIR)/scan_chains.txt ECO1_FIGURES=$(CURDIR)/$(ECO1_DIR)/figures_edit.tsv \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=eco1_edit
	test -f $@
	grep -h "^ECO1: \|^mode\|^worst slack" $(ECO1_LOGS)/eco1_edit.log

# Detailed route of the touched nets, antennas and fill
STAGE_INPUTS_eco1_route := flow/config.mk flow/eco1_route.tcl

eco1-route: $(ECO1_RESULTS)/5_route.odb

$(ECO1_RESULTS)/5_route.odb: $(ECO1_RESULTS)/eco1_7_grt.odb $(STAMPS)/eco1_route.sha
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_route
	grep -h "ECO1: \|FLW-1112" $(ECO1_LOGS)/eco1_route.log
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO1_RESULTS)/eco1_8_route.odb $@

# The flow's own finish: final report with extraction, and the merged GDS
eco1-gds: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO1_DIR)/timing
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(ECO1_RESULTS)/6_final.def SPEF=$(ECO1_DIR)/timing/final.spef \
	  $(EXTRACT) > $(ECO1_DIR)/timing/final_extract.log
	$(MAKE) --no-print-directory eco1-timing

# Timing of the changed layout in both modes at both corners
eco1-timing:
	$(call stage_timing,eco1_final,$(ECO1_RESULTS)/6_final.odb,$(ECO1_DIR)/timing/final.spef)

# ============================================================================
# Engineering change 1: sign-off of the changed layout
# ============================================================================

ECO1_SIGNOFF_CONFIG := signoff/vpu_eco1.toml
ECO1_SIGNOFF_OUT    := $(BUILD)/signoff/vpu_eco1
ECO1_FINAL_NETLIST  := $(ECO1_RESULTS)/6_final.v

# The own checks, simulations and views read the changed layout
ECO1_CHECK_VARS := FINAL_DEF=$(ECO1_RESULTS)/6_final.def FINAL_GDS=$(ECO1_RESULTS)/6_final.gds \
  FINAL_SPEF=$(ECO1_DIR)/timing/final.spef POWER_TABLE=$(ECO1_SIGNOFF_OUT)/power/instances.tsv \
  PLACED_DEF=$(ECO1_RESULTS)/6_final.def OWN_CHECKS_LOG=$(ECO1_DIR)/own_checks \
  SIM_CHECKS_DIR=$(ECO1_DIR)/sim_checks SCAN_CHAIN_LIST=$(ECO1_DIR)/scan_chains.txt
ECO1_VIEW_VARS := VIEWS_RESULTS=$(ECO1_RESULTS) VIEWS_DIR=$(BUILD)/views_eco1 \
  VIEWS_WORK=$(BUILD)/views_eco1_work VIEWS_RECORD=$(ECO1_SIGNOFF_OUT)/report.json

.PHONY: equivalence-eco1 check-function-eco1 model-test-eco1

signoff-eco1: $(ECO1_RESULTS)/6_final.gds
	@failed=0; \
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF_OUT) || failed=1; \
	for step in $(OWN_FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(ECO1_CHECK_VARS) || { echo "signoff-eco1: $$step FAILED"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory xcheck-rtl RTL_FILES="$(ECO1_RTL)" $(ECO1_CHECK_VARS) || failed=1; \
	$(MAKE) --no-print-directory xcheck-netlist scan-shift SIM_NETLIST=$(ECO1_FINAL_NETLIST) $(ECO1_CHECK_VARS) \
	  || failed=1; \
	$(MAKE) --no-print-directory equivalence-eco1 || { echo "signoff-eco1: equivalence FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory views $(ECO1_VIEW_VARS) || { echo "signoff-eco1: views FAILED"; failed=1; }; \
	test $$failed -eq 0

# The changed layout's netlist against the patched RTL itself, with scan_en
# held low and the scan outputs left out
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv

equivalence-eco1: $(ECO1_RESULTS)/6_final.gds $(ECO1_SYNTH)/vpu.v
	$(call equivalence_run,$(ECO1_EQUIV_DIR),$(ECO1_FINAL_NETLIST),$(ECO1_SYNTH)/hints,$(ECO1_RTL))

# Function checks and model tests of the patched copy, for CI
check-function-eco1: $(ECO1_SRC)/design.json
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_ci_eco1

model-test-eco1: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_vpu_model.py

# ============================================================================
# Speed grade 900: the grade's copy of the sources
# ============================================================================

# Release 1.2's function at a 1.111 ns core clock. The grade's copy takes
# the change's patches and then the grade's own, and its design.json gives
# the bench and sign-off the grade's period and constraints.
G900_DIR       := $(BUILD)/g900
G900_SRC       ?= $(G900_DIR)/src
G900_PATCHES   := $(ECO1_PATCHES) $(sort $(wildcard g900/patches/*.patch))
G900_RTL       := $(addprefix $(G900_SRC)/,$(DESIGN_RTL))
G900_START     := $(G900_DIR)/start
G900_RESULTS   := $(G900_DIR)/flow/results/asap7/vpu/g900
G900_PERIOD_NS := 1.111
G900_SDC_FILES := $(wildcard g900/constraints/*.sdc g900/constraints/*.tcl) constraints/shift.sdc

STAGE_INPUTS_g900_source := $(STAGE_INPUTS_eco1_source) $(G900_PATCHES)

.PHONY: g900-source g900-start signoff-g900 equivalence-g900 check-function-g900

g900-source: $(G900_SRC)/design.json

$(G900_SRC)/design.json: $(STAMPS)/g900_source.sha
	$(call patched_copy,$(G900_SRC),$(G900_PATCHES),--period $(G900_PERIOD_NS) \
	  --flow-config g900/flow/config.mk --sdc g900/constraints/func.sdc g900/constraints/shift.sdc)

# The grade keeps release 1.2's outline, pins and macro places: its final
# layout is the grade's start
g900-start: $(G900_START)/vpu.def

$(G900_START)/vpu.def: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(G900_START)
	cp $(ECO1_RESULTS)/6_final.def $@

# ============================================================================
# Speed grade 900: layout and checks by the release's rules
# ============================================================================

# Every stage, timing report, own check, simulation and view of the release
# runs for the grade with these variables. g900-TARGET makes TARGET of the
# release for the grade, such as g900-place, g900-gds or g900-views.
G900_VARS := VARIANT=g900 FLOW_DIR=$(G900_DIR)/flow SYNTH_DIR=$(G900_DIR)/synth STAMPS=$(G900_DIR)/stamps \
  CONSTRAINTS=g900/constraints FLOW_CONFIG=g900/flow/config.mk SDC_FILES="$(G900_SDC_FILES)" \
  FLOW_SDC=$(G900_DIR)/flow_sdc/flow.sdc RTL_FILES="$(G900_RTL)" \
  FLOORPLAN_INPUTS="g900/flow/config.mk g900/flow/floorplan_outline.tcl $(G900_START)/vpu.def" \
  FLOORPLAN_SETTINGS="flow/config.mk g900/flow/config.mk $(PLATFORM)/config.mk" \
  FLOORPLAN_ARGS="--macros-def $(G900_START)/vpu.def" \
  SIGNOFF_CONFIG=signoff/vpu_g900.toml SIGNOFF_OUT=$(BUILD)/signoff/vpu_g900 \
  OWN_CHECKS_LOG=$(G900_DIR)/own_checks SIM_CHECKS_DIR=$(G900_DIR)/sim_checks \
  VIEWS_DIR=$(BUILD)/views_g900 VIEWS_WORK=$(BUILD)/views_g900_work \
  VIEWS_RECORD=$(BUILD)/signoff/vpu_g900/report.json EARLY_OUT=$(G900_DIR)/signoff_early

g900-%: $(G900_SRC)/design.json $(G900_START)/vpu.def
	$(MAKE) --no-print-directory $* $(G900_VARS)

# The grade's layout and sign-off, then the checks that the release's own
# sign-off target leaves to CI: the reset check on the RTL and equivalence
signoff-g900:
	@failed=0; \
	$(MAKE) --no-print-directory g900-signoff-vpu || failed=1; \
	$(MAKE) --no-print-directory g900-xcheck-rtl || failed=1; \
	$(MAKE) --no-print-directory equivalence-g900 || { echo "signoff-g900: equivalence FAILED"; failed=1; }; \
	test $$failed -eq 0

# The grade's final netlist against the grade's RTL, with scan_en held low
# and the scan outputs left out
equivalence-g900: $(G900_SRC)/design.json
	$(MAKE) --no-print-directory g900-gds
	$(call equivalence_run,$(G900_DIR)/equiv,$(G900_RESULTS)/6_final.v,$(G900_DIR)/synth/hints,$(G900_RTL))

# Function checks of the grade's copy at its period, for CI
check-function-g900: $(G900_SRC)/design.json
	signoff run signoff/vpu_g900.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_ci_g900

# ============================================================================
# Engineering change 2: the patched copy and its synthesis
# ============================================================================

# Change 2's patches stand in a folder of their own and are applied after
# change 1's, to this copy alone. The copies of release 1.2 and of the
# speed grade read only eco/*.patch.
# The speed grade names its own folder, copy options and configuration.
ECO2_DIR     ?= $(BUILD)/eco2
ECO2_SRC     ?= $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/change2/*.patch))
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(DESIGN_RTL))
ECO2_SYNTH   := $(ECO2_DIR)/synth
ECO2_COPY_OPTIONS    ?=
ECO2_SIGNOFF_CONFIG  ?= signoff/vpu_eco2.toml
ECO2_FUNCTION_OUT    ?= $(BUILD)/signoff_ci_eco2

STAGE_INPUTS_eco2_source := $(STAGE_INPUTS_eco1_source) $(ECO2_PATCHES)
STAGE_INPUTS_eco2_synth = $(ECO2_RTL) tools/synth.tcl $(SDC_FILES)

.PHONY: eco2-source eco2-synth check-function-eco2 model-test-eco2

eco2-source: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: $(STAMPS)/eco2_source.sha
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES),$(ECO2_COPY_OPTIONS))

eco2-synth: $(ECO2_SYNTH)/vpu.v

$(STAMPS)/eco2_synth.sha: $(ECO2_SRC)/design.json

$(ECO2_SYNTH)/vpu.v: $(STAMPS)/eco2_synth.sha $(PLATFORM)/CHANGES.txt
	$(call copy_synthesis,$(ECO2_SYNTH),$(ECO2_RTL))

# Function checks and model tests of the change-2 copy, for CI
check-function-eco2: $(ECO2_SRC)/design.json
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(ECO2_FUNCTION_OUT)

model-test-eco2: $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_vpu_model.py

# ============================================================================
# Spare cells: clusters on release 1.2's routed layout
# ============================================================================

# A scripted stage on a copy of release 1.2's final database. The flow's own
# finish runs in a variant of its own, so release 1.2's results stay as they
# are. Release 1.2's final DEF is the start that sign-off compares with.
# The speed grade names its own start layout, scan chains, synthesis, RTL,
# folder and configuration (release 1.5).
SPARE_VARIANT := spare
SPARE_DIR     ?= $(BUILD)/spare
SPARE_BASE_RESULTS   ?= $(ECO1_RESULTS)
SPARE_BASE_CHAINS    ?= $(ECO1_DIR)/scan_chains.txt
SPARE_SYNTH          ?= $(ECO1_SYNTH)
SPARE_EQUIV_RTL      ?= $(ECO1_RTL)
SPARE_SIGNOFF_CONFIG ?= signoff/vpu_spare.toml
SPARE_RESULTS := $(FLOW_DIR)/results/asap7/vpu/$(SPARE_VARIANT)
SPARE_LOGS    := $(FLOW_DIR)/logs/asap7/vpu/$(SPARE_VARIANT)
SPARE_START   := $(SPARE_DIR)/start
SPARE_ORFS    := $(ORFS) FLOW_VARIANT=$(SPARE_VARIANT)

# Largest distance from a point of a cell region to its cluster's centre
SPARE_RADIUS_UM := 14

.PHONY: spare-start spare-place spare-route spare-gds spare-timing

spare-start: $(SPARE_RESULTS)/spare_1_start.odb

$(SPARE_RESULTS)/spare_1_start.odb: $(SPARE_BASE_RESULTS)/6_final.gds
	rm -rf $(SPARE_RESULTS) $(SPARE_LOGS) $(SPARE_START)
	mkdir -p $(SPARE_RESULTS) $(SPARE_START)
	cp $(SPARE_BASE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_final.sdc
	cp $(SPARE_BASE_RESULTS)/6_final.def $(SPARE_START)/vpu.def
	cp $(SPARE_BASE_CHAINS) $(SPARE_DIR)/scan_chains.txt
	cp $(SPARE_BASE_RESULTS)/6_final.odb $@

# Clusters placed, tied and filled around
STAGE_INPUTS_spare_place := flow/config.mk flow/spare_place.tcl

spare-place: $(SPARE_RESULTS)/spare_2_place.odb

$(SPARE_RESULTS)/spare_2_place.odb: $(SPARE_RESULTS)/spare_1_start.odb $(STAMPS)/spare_place.sha
	SPARE_RADIUS_UM=$(SPARE_RADIUS_UM) SPARE_DEF=$(CURDIR)/$(SPARE_DIR)/placed.def \
	  SPARE_NETS=$(CURDIR)/$(SPARE_DIR)/tie_nets.txt SPARE_MAP=$(CURDIR)/$(SPARE_DIR)/spare_map.tsv \
	  $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spare_place.tcl RUN_LOG_NAME_STEM=spare_place
	grep -h "SPARE: " $(SPARE_LOGS)/spare_place.log

# Tie nets routed on M2 to M4 with every release net held, and spliced into
# the placed layout, so that no release wire moves. V4 and above stay as
# release 1.2 has them, for this stage and for every later metal change.
STAGE_INPUTS_spare_route := flow/held_route.tcl flow/splice_nets.py flow/routed_def_load.tcl

# $(call held_route,FOLDER,NETS) routes the nets listed in FOLDER/NETS of
# FOLDER/placed.def on M2 to M4 and writes FOLDER/routed.def
define held_route
	mkdir -p $(1)/held
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(1)/placed.def ROUTE_NETS=$(1)/$(2) BOTTOM_LAYER=M2 TOP_LAYER=M4 \
	  ROUTED_DEF=$(1)/held/routed.def REPORT_DIR=$(1)/held $(PNR) flow/held_route.tcl > $(1)/held/route.log
	grep -h "FLW-121\|DRT-0199\|Total wire length = " $(1)/held/route.log
	python3 flow/splice_nets.py --base $(1)/placed.def --routed $(1)/held/routed.def --nets $(1)/$(2) \
	  --out $(1)/routed.def
endef

spare-route: $(SPARE_RESULTS)/5_route.odb

$(SPARE_RESULTS)/5_route.odb: $(SPARE_RESULTS)/spare_2_place.odb $(STAMPS)/spare_route.sha
	$(call held_route,$(SPARE_DIR),tie_nets.txt)
	ROUTED_DEF=$(CURDIR)/$(SPARE_DIR)/routed.def DB_OUT=spare_3_route.odb \
	  $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/routed_def_load.tcl RUN_LOG_NAME_STEM=spare_route
	cp $(SPARE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/5_route.sdc
	cp $(SPARE_RESULTS)/spare_3_route.odb $@

# The flow's own finish: final report with extraction, and the merged GDS
spare-gds: $(SPARE_RESULTS)/6_final.gds

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(SPARE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(SPARE_DIR)/timing
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(SPARE_RESULTS)/6_final.def SPEF=$(SPARE_DIR)/timing/final.spef \
	  $(EXTRACT) > $(SPARE_DIR)/timing/final_extract.log
	$(MAKE) --no-print-directory spare-timing

# Timing of the layout in both modes at both corners
spare-timing:
	$(call stage_timing,spare_final,$(SPARE_RESULTS)/6_final.odb,$(SPARE_DIR)/timing/final.spef)

# ============================================================================
# Spare cells: sign-off of the new base
# ============================================================================

SPARE_SIGNOFF_OUT ?= $(BUILD)/signoff/vpu_spare

# The own checks and simulations read the layout with spares. The scan
# chains are release 1.2's.
SPARE_CHECK_VARS := FINAL_DEF=$(SPARE_RESULTS)/6_final.def FINAL_GDS=$(SPARE_RESULTS)/6_final.gds \
  FINAL_SPEF=$(SPARE_DIR)/timing/final.spef POWER_TABLE=$(SPARE_SIGNOFF_OUT)/power/instances.tsv \
  PLACED_DEF=$(SPARE_RESULTS)/6_final.def OWN_CHECKS_LOG=$(SPARE_DIR)/own_checks \
  SIM_CHECKS_DIR=$(SPARE_DIR)/sim_checks SCAN_CHAIN_LIST=$(SPARE_DIR)/scan_chains.txt

.PHONY: signoff-spare equivalence-spare check-spares

# vpu_spare is a base and is not shipped, so it has no hand-off views. The
# own checks read the sign-off run's power table, so they follow it;
# spare-checks runs them alone after a sign-off run of the same layout.
.PHONY: spare-checks

signoff-spare: $(SPARE_RESULTS)/6_final.gds
	@failed=0; \
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SPARE_SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory spare-checks || failed=1; \
	test $$failed -eq 0

spare-checks: $(SPARE_RESULTS)/6_final.gds
	@failed=0; \
	for step in $(OWN_FINAL_CHECKS) check-spares; do \
	  $(MAKE) --no-print-directory $$step $(SPARE_CHECK_VARS) || { echo "signoff-spare: $$step FAILED"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory xcheck-netlist scan-shift SIM_NETLIST=$(SPARE_RESULTS)/6_final.v $(SPARE_CHECK_VARS) \
	  || failed=1; \
	$(MAKE) --no-print-directory equivalence-spare || { echo "signoff-spare: equivalence FAILED"; failed=1; }; \
	test $$failed -eq 0

# The layout's netlist against release 1.2's patched RTL (the grade's copy
# holds the same RTL)
equivalence-spare: $(SPARE_RESULTS)/6_final.gds $(SPARE_SYNTH)/vpu.v
	$(call equivalence_run,$(SPARE_DIR)/equiv,$(SPARE_RESULTS)/6_final.v,$(SPARE_SYNTH)/hints,$(SPARE_EQUIV_RTL))

# Picture of the layout with the spare clusters marked, for the run records
SPARE_PICTURE_LEFS := $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef

.PHONY: spare-picture

spare-picture: $(SPARE_RESULTS)/6_final.gds
	python3 flow/spare_picture.py --def $(SPARE_RESULTS)/6_final.def --lef $(SPARE_PICTURE_LEFS) \
	  --out $(SPARE_DIR)/spare_final.png


# ============================================================================
# Engineering change 2: the change in metal on the spare-cell layout
# ============================================================================

# The flow's finish runs in a variant of its own. The spare-cell layout's
# final DEF is the start that sign-off compares with.
ECO2_VARIANT := eco2
ECO2_RESULTS := $(FLOW_DIR)/results/asap7/vpu/$(ECO2_VARIANT)
ECO2_LOGS    := $(FLOW_DIR)/logs/asap7/vpu/$(ECO2_VARIANT)
ECO2_START   := $(ECO2_DIR)/start
ECO2_ORFS    := $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT)
ECO2_LIBS     = $(foreach group,AO OA INVBUF SIMPLE,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_nldm_*.lib*)) \
  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib*) $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: eco2-start eco2-plan eco2-edit eco2-route eco2-gds eco2-timing

eco2-start: $(ECO2_RESULTS)/eco2_1_start.odb

$(ECO2_RESULTS)/eco2_1_start.odb: $(SPARE_RESULTS)/6_final.gds
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_START)
	mkdir -p $(ECO2_RESULTS) $(ECO2_START)
	cp $(SPARE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	cp $(SPARE_RESULTS)/6_final.def $(ECO2_START)/vpu.def
	cp $(SPARE_RESULTS)/6_final.v $(ECO2_START)/vpu.v
	cp $(SPARE_DIR)/scan_chains.txt $(ECO2_DIR)/scan_chains.txt
	cp $(SPARE_RESULTS)/6_final.odb $@

# The changed registers and their corrections with the nearest spares, from
# the patched synthesis against the layout's netlist
STAGE_INPUTS_eco2_plan := flow/eco2_plan.py

eco2-plan: $(ECO2_DIR)/edits.tcl

$(ECO2_DIR)/edits.tcl: $(ECO2_SYNTH)/vpu.v $(ECO2_RESULTS)/eco2_1_start.odb $(STAMPS)/eco2_plan.sha
	python3 flow/eco2_plan.py --patched $(ECO2_SYNTH)/vpu.v --layout $(ECO2_START)/vpu.v \
	  --def $(ECO2_START)/vpu.def --liberty $(ECO2_LIBS) --out-tcl $@.new --out-nets $(ECO2_DIR)/nets.txt \
	  --out-used $(ECO2_DIR)/used.txt --report $(ECO2_DIR)/changes.tsv | tee $(ECO2_DIR)/plan.log
	mv $@.new $@

# The connections changed on the database, no cell added, moved or
# resized. The start is a prerequisite of its own, since the edits can stay
# the same while the layout under them changes.
STAGE_INPUTS_eco2_edit := flow/eco2_edit.tcl

eco2-edit: $(ECO2_RESULTS)/eco2_2_edit.odb

$(ECO2_RESULTS)/eco2_2_edit.odb: $(ECO2_RESULTS)/eco2_1_start.odb $(ECO2_DIR)/edits.tcl $(STAMPS)/eco2_edit.sha
	ECO2_EDITS=$(CURDIR)/$(ECO2_DIR)/edits.tcl ECO2_DEF=$(CURDIR)/$(ECO2_DIR)/placed.def \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2_edit.tcl RUN_LOG_NAME_STEM=eco2_edit
	grep -h "ECO2: " $(ECO2_LOGS)/eco2_edit.log

# The change's nets on M2 to M4 with every other net held, spliced in
eco2-route: $(ECO2_RESULTS)/5_route.odb

$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/eco2_2_edit.odb $(STAMPS)/spare_route.sha
	$(call held_route,$(ECO2_DIR),nets.txt)
	ROUTED_DEF=$(CURDIR)/$(ECO2_DIR)/routed.def DB_OUT=eco2_3_route.odb \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/routed_def_load.tcl RUN_LOG_NAME_STEM=eco2_route
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(ECO2_RESULTS)/eco2_3_route.odb $@

eco2-gds: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ECO2_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO2_DIR)/timing
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(ECO2_RESULTS)/6_final.def SPEF=$(ECO2_DIR)/timing/final.spef \
	  $(EXTRACT) > $(ECO2_DIR)/timing/final_extract.log
	$(MAKE) --no-print-directory eco2-timing

eco2-timing:
	$(call stage_timing,eco2_final,$(ECO2_RESULTS)/6_final.odb,$(ECO2_DIR)/timing/final.spef)

# Worst setup and hold slack through each net that the change taps and of
# the endpoints that the net reaches, with the paths through it to fl_valid,
# on the spare-cell layout (before) and on the changed one (after), in both
# modes at both corners. Nothing is judged; the figures go to the record.
.PHONY: eco2-taps

eco2-taps: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_DIR)/taps
	tail -n +2 $(ECO2_DIR)/changes.tsv | cut -f6 | sort -u > $(ECO2_DIR)/taps/nets.txt
	for layout in before after; do for mode in func shift; do for corner in slow fast; do \
	  if [ $$layout = before ]; then odb=$(SPARE_RESULTS)/6_final.odb; spef=$(SPARE_DIR)/timing/final.spef; \
	  else odb=$(ECO2_RESULTS)/6_final.odb; spef=$(ECO2_DIR)/timing/final.spef; fi; \
	  PLATFORM_DIR=$(PLATFORM) CONSTRAINTS=$(CONSTRAINTS) DESIGN_ODB=$$odb SPEF=$$spef MODE=$$mode \
	    CORNER=$$corner NETS=$(ECO2_DIR)/taps/nets.txt OUTPUT=fl_valid \
	    REPORT=$(ECO2_DIR)/taps/$${layout}_$${mode}_$$corner.tsv \
	    $(PNR) flow/tap_slack.tcl > $(ECO2_DIR)/taps/$${layout}_$${mode}_$$corner.log; \
	done; done; done
	for report in $(ECO2_DIR)/taps/*.tsv; do echo "== $$report"; cat $$report; done

# The spare-cell picture with the spares that the change used marked apart
.PHONY: eco2-picture

eco2-picture: $(ECO2_RESULTS)/6_final.gds
	python3 flow/spare_picture.py --def $(ECO2_RESULTS)/6_final.def --lef $(SPARE_PICTURE_LEFS) \
	  --used $(ECO2_DIR)/used.txt --out $(ECO2_DIR)/eco2_final.png

# ============================================================================
# Engineering change 2: sign-off and release 1.4's views
# ============================================================================

ECO2_SIGNOFF_OUT ?= $(BUILD)/signoff/vpu_eco2
ECO2_VIEWS_DIR   ?= $(BUILD)/views_eco2

ECO2_CHECK_VARS := FINAL_DEF=$(ECO2_RESULTS)/6_final.def FINAL_GDS=$(ECO2_RESULTS)/6_final.gds \
  FINAL_SPEF=$(ECO2_DIR)/timing/final.spef POWER_TABLE=$(ECO2_SIGNOFF_OUT)/power/instances.tsv \
  PLACED_DEF=$(ECO2_RESULTS)/6_final.def OWN_CHECKS_LOG=$(ECO2_DIR)/own_checks \
  SIM_CHECKS_DIR=$(ECO2_DIR)/sim_checks SCAN_CHAIN_LIST=$(ECO2_DIR)/scan_chains.txt \
  SPARES_USED=$(ECO2_DIR)/used.txt
ECO2_VIEW_VARS := VIEWS_RESULTS=$(ECO2_RESULTS) VIEWS_DIR=$(ECO2_VIEWS_DIR) \
  VIEWS_WORK=$(ECO2_VIEWS_DIR)_work VIEWS_RECORD=$(ECO2_SIGNOFF_OUT)/report.json

.PHONY: signoff-eco2 equivalence-eco2

# Release 1.4's hand-off views are the change's. eco2-checks runs the own
# checks and the views alone after a sign-off run of the same layout.
.PHONY: eco2-checks

signoff-eco2: $(ECO2_RESULTS)/6_final.gds
	@failed=0; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory eco2-checks || failed=1; \
	test $$failed -eq 0

eco2-checks: $(ECO2_RESULTS)/6_final.gds
	@failed=0; \
	for step in $(OWN_FINAL_CHECKS) check-spares check-mask-changes; do \
	  $(MAKE) --no-print-directory $$step $(ECO2_CHECK_VARS) || { echo "signoff-eco2: $$step FAILED"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory xcheck-rtl RTL_FILES="$(ECO2_RTL)" $(ECO2_CHECK_VARS) || failed=1; \
	$(MAKE) --no-print-directory xcheck-netlist scan-shift SIM_NETLIST=$(ECO2_RESULTS)/6_final.v $(ECO2_CHECK_VARS) \
	  || failed=1; \
	$(MAKE) --no-print-directory equivalence-eco2 || { echo "signoff-eco2: equivalence FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory views $(ECO2_VIEW_VARS) || { echo "signoff-eco2: views FAILED"; failed=1; }; \
	test $$failed -eq 0

# Every mask of the change's GDS against the spare-cell layout's, merged;
# only M2 to M4 and V1 to V3 may differ. Sign-off's frozen layers count a
# via by each layer that it touches, so this check reads the masks
# themselves.
.PHONY: check-mask-changes

check-mask-changes: $(ECO2_RESULTS)/6_final.gds
	python3 scripts/check_mask_changes.py --before $(SPARE_RESULTS)/6_final.gds \
	  --after $(ECO2_RESULTS)/6_final.gds --layer-map $(KIT_PLATFORM)/KLayout/asap7.lyt \
	  --allowed M2 M3 M4 V1 V2 V3

# The changed layout's netlist against change 2's patched RTL
equivalence-eco2: $(ECO2_RESULTS)/6_final.gds $(ECO2_SYNTH)/vpu.v
	$(call equivalence_run,$(ECO2_DIR)/equiv,$(ECO2_RESULTS)/6_final.v,$(ECO2_SYNTH)/hints,$(ECO2_RTL))

# ============================================================================
# Release 1.5: spare cells and change 2 on the speed grade
# ============================================================================

# The spare stage and change 2 run for the grade by their own rules, with
# the grade's variables (G900_VARS) and these: release 1.3's routed layout,
# scan chains and synthesis as the spare stage's start, and change 2's copy
# with the grade's period, flow settings and constraints, synthesized with
# the grade's constraints so that its register names are the grade
# layout's. g900-spare-gds, g900-eco2-gds, g900-eco2-picture and the like
# make them.
G900_SPARE_DIR := $(G900_DIR)/spare
G900_ECO2_DIR  := $(G900_DIR)/eco2
G900_VARS += SPARE_DIR=$(G900_SPARE_DIR) SPARE_BASE_RESULTS=$(G900_RESULTS) \
  SPARE_BASE_CHAINS=$(G900_DIR)/flow/scan_chains.txt SPARE_SYNTH=$(G900_DIR)/synth \
  SPARE_EQUIV_RTL="$(G900_RTL)" SPARE_SIGNOFF_CONFIG=signoff/vpu_g900_spare.toml \
  SPARE_SIGNOFF_OUT=$(BUILD)/signoff/vpu_g900_spare \
  ECO2_DIR=$(G900_ECO2_DIR) ECO2_SIGNOFF_CONFIG=signoff/vpu_g900_eco2.toml \
  ECO2_COPY_OPTIONS="--period $(G900_PERIOD_NS) --flow-config g900/flow/config.mk \
    --sdc g900/constraints/func.sdc g900/constraints/shift.sdc" \
  ECO2_FUNCTION_OUT=$(BUILD)/signoff_ci_g900_eco2 ECO2_SIGNOFF_OUT=$(BUILD)/signoff/vpu_g900_eco2 \
  ECO2_VIEWS_DIR=$(BUILD)/views_g900_eco2

.PHONY: signoff-g900-spare signoff-g900-eco2

# The grade's spare-cell base (not shipped) and change 2 on it, whose
# layout and views are release 1.5's
signoff-g900-spare:
	$(MAKE) --no-print-directory g900-signoff-spare

signoff-g900-eco2:
	$(MAKE) --no-print-directory g900-signoff-eco2

# ============================================================================
# Engineering change 3: the patched copy and its synthesis
# ============================================================================

# Change 3's patches follow change 2's, for this copy alone. The speed
# grade names its own folder, copy options and configuration, and its
# start follows from its own change-2 folders.
ECO3_DIR     ?= $(BUILD)/eco3
ECO3_SRC     ?= $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/change3/*.patch))
ECO3_RTL     := $(addprefix $(ECO3_SRC)/,$(DESIGN_RTL))
ECO3_SYNTH   := $(ECO3_DIR)/synth
ECO3_COPY_OPTIONS   ?=
ECO3_SIGNOFF_CONFIG ?= signoff/vpu_eco3.toml
ECO3_FUNCTION_OUT   ?= $(BUILD)/signoff_ci_eco3

STAGE_INPUTS_eco3_source := $(STAGE_INPUTS_eco1_source) $(ECO3_PATCHES)
STAGE_INPUTS_eco3_synth = $(ECO3_RTL) tools/synth.tcl $(SDC_FILES)

.PHONY: eco3-source eco3-synth check-function-eco3 model-test-eco3

eco3-source: $(ECO3_SRC)/design.json

$(ECO3_SRC)/design.json: $(STAMPS)/eco3_source.sha
	$(call patched_copy,$(ECO3_SRC),$(ECO3_PATCHES),$(ECO3_COPY_OPTIONS))

eco3-synth: $(ECO3_SYNTH)/vpu.v

$(STAMPS)/eco3_synth.sha: $(ECO3_SRC)/design.json

$(ECO3_SYNTH)/vpu.v: $(STAMPS)/eco3_synth.sha $(PLATFORM)/CHANGES.txt
	$(call copy_synthesis,$(ECO3_SYNTH),$(ECO3_RTL))

# Function checks and model tests of the change-3 copy, for CI
check-function-eco3: $(ECO3_SRC)/design.json
	signoff run $(ECO3_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(ECO3_FUNCTION_OUT)

model-test-eco3: $(ECO3_SRC)/design.json
	cd $(ECO3_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_vpu_model.py

# ============================================================================
# Engineering change 3: the change on all layers of the change-2 layout
# ============================================================================

# The flow's own steps run in a variant of their own. The change-2 layout's
# final DEF is the start that sign-off compares with.
ECO3_VARIANT := eco3
ECO3_RESULTS := $(FLOW_DIR)/results/asap7/vpu/$(ECO3_VARIANT)
ECO3_LOGS    := $(FLOW_DIR)/logs/asap7/vpu/$(ECO3_VARIANT)
ECO3_START   := $(ECO3_DIR)/start
ECO3_ORFS    := $(ORFS) FLOW_VARIANT=$(ECO3_VARIANT)

.PHONY: eco3-start eco3-grt eco3-route eco3-gds eco3-timing

eco3-start: $(ECO3_RESULTS)/eco3_1_start.odb

$(ECO3_RESULTS)/eco3_1_start.odb: $(ECO2_RESULTS)/6_final.gds
	rm -rf $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_START)
	mkdir -p $(ECO3_RESULTS) $(ECO3_START)
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_final.sdc
	cp $(ECO2_RESULTS)/6_final.def $(ECO3_START)/vpu.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO3_START)/vpu.v
	cp $(ECO2_DIR)/scan_chains.txt $(ECO3_DIR)/scan_chains.txt
	cp $(ECO2_RESULTS)/6_final.odb $@

# Logic, placement beside each bank, repair and the incremental global
# route, a database after each step. The change is judged here, before the
# router.
STAGE_INPUTS_eco3_edit := flow/config.mk $(FLOW_CONFIG) flow/eco3.tcl $(SDC_FILES)

eco3-grt: $(ECO3_RESULTS)/eco3_5_grt.odb

$(ECO3_RESULTS)/eco3_5_grt.odb: $(ECO3_RESULTS)/eco3_1_start.odb $(STAMPS)/eco3_edit.sha
	ECO3_FIGURES=$(CURDIR)/$(ECO3_DIR)/figures_edit.tsv \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco3.tcl RUN_LOG_NAME_STEM=eco3_edit
	test -f $@
	grep -h "^ECO3: " $(ECO3_LOGS)/eco3_edit.log

# Detailed route of the touched nets, antennas and fill
STAGE_INPUTS_eco3_route := flow/config.mk $(FLOW_CONFIG) flow/eco3_route.tcl

eco3-route: $(ECO3_RESULTS)/5_route.odb

$(ECO3_RESULTS)/5_route.odb: $(ECO3_RESULTS)/eco3_5_grt.odb $(STAMPS)/eco3_route.sha
	$(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco3_route.tcl RUN_LOG_NAME_STEM=eco3_route
	grep -h "FLW-1312" $(ECO3_LOGS)/eco3_route.log
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_route.sdc
	cp $(ECO3_RESULTS)/eco3_6_route.odb $@

# The flow's own finish: final report with extraction, and the merged GDS
eco3-gds: $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ECO3_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO3_DIR)/timing
	PLATFORM_DIR=$(PLATFORM) DESIGN_DEF=$(ECO3_RESULTS)/6_final.def SPEF=$(ECO3_DIR)/timing/final.spef \
	  $(EXTRACT) > $(ECO3_DIR)/timing/final_extract.log
	$(MAKE) --no-print-directory eco3-timing

eco3-timing:
	$(call stage_timing,eco3_final,$(ECO3_RESULTS)/6_final.odb,$(ECO3_DIR)/timing/final.spef)

# The layout with the change's cells marked, for the run records
.PHONY: eco3-picture

eco3-picture: $(ECO3_RESULTS)/6_final.gds
	python3 flow/spare_picture.py --def $(ECO3_RESULTS)/6_final.def --lef $(SPARE_PICTURE_LEFS) \
	  --prefix eco3_ --out $(ECO3_DIR)/eco3_final.png

# ============================================================================
# Engineering change 3: sign-off and the views
# ============================================================================

ECO3_SIGNOFF_OUT ?= $(BUILD)/signoff/vpu_eco3
ECO3_VIEWS_DIR   ?= $(BUILD)/views_eco3

ECO3_CHECK_VARS := FINAL_DEF=$(ECO3_RESULTS)/6_final.def FINAL_GDS=$(ECO3_RESULTS)/6_final.gds \
  FINAL_SPEF=$(ECO3_DIR)/timing/final.spef POWER_TABLE=$(ECO3_SIGNOFF_OUT)/power/instances.tsv \
  PLACED_DEF=$(ECO3_RESULTS)/6_final.def OWN_CHECKS_LOG=$(ECO3_DIR)/own_checks \
  SIM_CHECKS_DIR=$(ECO3_DIR)/sim_checks SCAN_CHAIN_LIST=$(ECO3_DIR)/scan_chains.txt \
  SPARES_USED=$(ECO2_DIR)/used.txt
ECO3_VIEW_VARS := VIEWS_RESULTS=$(ECO3_RESULTS) VIEWS_DIR=$(ECO3_VIEWS_DIR) \
  VIEWS_WORK=$(ECO3_VIEWS_DIR)_work VIEWS_RECORD=$(ECO3_SIGNOFF_OUT)/report.json

.PHONY: signoff-eco3 eco3-checks equivalence-eco3

# The views of the part that goes on the die are the change's. eco3-checks
# runs the own checks and the views alone after a sign-off run of the same
# layout. Nothing of the layout reads the change's copy or its synthesis,
# so both targets name the synthesis, which sign-off and the checks read.
signoff-eco3: $(ECO3_RESULTS)/6_final.gds $(ECO3_SYNTH)/vpu.v
	@failed=0; \
	signoff run $(ECO3_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO3_SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory eco3-checks || failed=1; \
	test $$failed -eq 0

eco3-checks: $(ECO3_RESULTS)/6_final.gds $(ECO3_SYNTH)/vpu.v
	@failed=0; \
	for step in $(OWN_FINAL_CHECKS) check-spares; do \
	  $(MAKE) --no-print-directory $$step $(ECO3_CHECK_VARS) || { echo "signoff-eco3: $$step FAILED"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory xcheck-rtl RTL_FILES="$(ECO3_RTL)" $(ECO3_CHECK_VARS) || failed=1; \
	$(MAKE) --no-print-directory xcheck-netlist scan-shift SIM_NETLIST=$(ECO3_RESULTS)/6_final.v $(ECO3_CHECK_VARS) \
	  || failed=1; \
	$(MAKE) --no-print-directory equivalence-eco3 || { echo "signoff-eco3: equivalence FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory views $(ECO3_VIEW_VARS) || { echo "signoff-eco3: views FAILED"; failed=1; }; \
	test $$failed -eq 0

# The changed layout's netlist against change 3's patched RTL
equivalence-eco3: $(ECO3_RESULTS)/6_final.gds $(ECO3_SYNTH)/vpu.v
	$(call equivalence_run,$(ECO3_DIR)/equiv,$(ECO3_RESULTS)/6_final.v,$(ECO3_SYNTH)/hints,$(ECO3_RTL))

# ============================================================================
# Release 1.6: change 3 on both grades
# ============================================================================

# Change 3 runs for the grade by its own rules, with the grade's variables
# and these: release 1.5's layout as the start (from the grade's change-2
# folders), and change 3's copy with the grade's period, flow settings and
# constraints. g900-eco3-gds, g900-eco3-picture and the like make them.
G900_ECO3_DIR := $(G900_DIR)/eco3
G900_VARS += ECO3_DIR=$(G900_ECO3_DIR) ECO3_SIGNOFF_CONFIG=signoff/vpu_g900_eco3.toml \
  ECO3_COPY_OPTIONS="--period $(G900_PERIOD_NS) --flow-config g900/flow/config.mk \
    --sdc g900/constraints/func.sdc g900/constraints/shift.sdc" \
  ECO3_FUNCTION_OUT=$(BUILD)/signoff_ci_g900_eco3 ECO3_SIGNOFF_OUT=$(BUILD)/signoff/vpu_g900_eco3 \
  ECO3_VIEWS_DIR=$(BUILD)/views_g900_eco3

.PHONY: signoff-g900-eco3

signoff-g900-eco3:
	$(MAKE) --no-print-directory g900-signoff-eco3

# ============================================================================
# Earlier releases' outputs against another build
# ============================================================================

# A change to a script that the releases share may change none of the
# earlier releases' outputs: final DEF, netlist and parasitics, the lists
# that a configuration or a later stage reads, the views, and each GDS mask
# by mask. OUTPUTS_BEFORE names a build folder of the earlier commit.
OUTPUTS_LIST   ?= scripts/release_outputs.txt
OUTPUTS_BEFORE ?=

.PHONY: compare-outputs

compare-outputs:
	test -n "$(OUTPUTS_BEFORE)"
	mkdir -p $(BUILD)/outputs
	python3 scripts/compare_outputs.py --list $(OUTPUTS_LIST) --before $(OUTPUTS_BEFORE) --after $(BUILD) \
	  --layer-map $(KIT_PLATFORM)/KLayout/asap7.lyt --sums $(BUILD)/outputs/sums.txt

# ============================================================================
# Cleaning
# ============================================================================

clean-flow:
	rm -rf $(FLOW_DIR) $(FLOW_SDC) $(VIEWS_DIR) $(VIEWS_WORK)
	rm -f $(foreach stage,floorplan global_place place cts grt route final,$(STAMPS)/$(stage).sha)

# ============================================================================
# Continuous integration and sign-off checks
# ============================================================================

SIGNOFF_CONFIG := signoff/vpu.toml
PLACED_DEF     := $(FLOW_DIR)/def/5_stitched.def
FLOORPLAN_DEF  := $(FLOW_DIR)/def/3_floorplan.def

FLOORPLAN_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_128x64.lef
FLOORPLAN_SETTINGS := flow/config.mk $(PLATFORM)/config.mk

# The bad case is judged with the installed kit's views, so that it needs
# no build.
FLOORPLAN_BAD      := tests/cases/floorplan_bad
FLOORPLAN_BAD_LEFS := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_PLATFORM)/lef/fakeregfile_128x64.lef

CI_STEPS ?= model-test check-function check-own-selftest check-floorplan-selftest \
  check-views-selftest xcheck-rtl ci-flow early check-floorplan equivalence scan-shift \
  model-test-eco1 check-function-eco1 check-floorplan-selftest-g900 check-function-g900 \
  model-test-eco2 check-function-eco2 model-test-eco3 check-function-eco3

.PHONY: ci model-test check-function early check-floorplan check-floorplan-selftest \
  check-floorplan-selftest-g900

# Every step runs even after a failure, and the last line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_vpu_model.py

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# Constraints and taps on the placed design with its chains stitched
EARLY_OUT ?= $(BUILD)/signoff_early

early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(EARLY_OUT)

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) \
	  --settings $(FLOORPLAN_SETTINGS) --lef $(FLOORPLAN_LEFS) $(FLOORPLAN_ARGS)

# $(call floorplan_bad_case,CASE,LOG,OPTIONS) runs the check on a bad case,
# which must fail
define floorplan_bad_case
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def $(1)/placed.def --floorplan $(1)/floorplan.def \
	    --settings $(1)/settings.mk --lef $(FLOORPLAN_BAD_LEFS) $(3) > $(2); then \
	  cat $(2); echo "floorplan check passed the bad case $(1)"; exit 1; \
	fi
endef

# The check must reject a core 1.4 points too large, a mirrored macro, a
# pin on the wrong edge and M8
check-floorplan-selftest:
	$(call floorplan_bad_case,$(FLOORPLAN_BAD),$(BUILD)/floorplan_selftest.log)
	grep -F "floorplan utilization 50.65% is not within 0.5 points of 52%" $(BUILD)/floorplan_selftest.log
	grep -F "orientation FS (MX)" $(BUILD)/floorplan_selftest.log
	grep -F "lk_valid[0] is on the south edge, not west" $(BUILD)/floorplan_selftest.log
	grep -F "MAX_ROUTING_LAYER is M8, not M7" $(BUILD)/floorplan_selftest.log
	@echo "floorplan check rejects the bad case"

# The grade's check must reject a start 0.26 points above the ceiling of
# 52.5%, and a moved, a mirrored, a renamed and a missing macro
FLOORPLAN_BAD_G900 := tests/cases/floorplan_bad_g900

check-floorplan-selftest-g900:
	$(call floorplan_bad_case,$(FLOORPLAN_BAD_G900),$(BUILD)/floorplan_selftest_g900.log,\
	  --macros-def $(FLOORPLAN_BAD_G900)/macros.def)
	grep -F "floorplan utilization 52.76% is not within 0.5 points of 52%" $(BUILD)/floorplan_selftest_g900.log
	grep -F "u_sram_last.u_macro is at (2.000, 58.300) N, not (2.160, 58.300) N" $(BUILD)/floorplan_selftest_g900.log
	grep -F "u_sram_context.u_macro is at (20.360, 58.300) N, not (20.360, 58.300) FN" $(BUILD)/floorplan_selftest_g900.log
	grep -F "gen_bank[1].u_bank.u_sram_last.u_macro of $(FLOORPLAN_BAD_G900)/macros.def is missing" \
	  $(BUILD)/floorplan_selftest_g900.log
	grep -F "gen_bank[0].u_bank.u_sram_meta.u_macro is not in" $(BUILD)/floorplan_selftest_g900.log
	@echo "floorplan check rejects the grade's bad case"
