# ============================================================================
# config.mk
# Layout flow settings of the vpu block
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# ============================================================================
# Design and platform
# ============================================================================

export DESIGN_NAME     = vpu
export DESIGN_NICKNAME = vpu
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_ROOT)/build/platform/asap7_m7
export WORK_HOME       = $(PROJECT_ROOT)/build/flow
export FLOW_VARIANT    = base

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/vpu.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/flow.sdc

# Every stage keeps every setting, so that the pins placed with the
# floorplan are not placed again with the cells.
export KEEP_VARS = 1

export NUM_CORES = 8

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT first: flops, taps, fill and clock buffers. SLVT for late paths.
# RVT only names the port driver of the constraints and is barred below.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file is read, so the list is
# forced. Besides the platform's barred sizes: RVT, and every flop or latch
# without a plain SDFH scan twin, so that repair never brings one back.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R \
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

# The register file view has no layout of its own
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# ============================================================================
# Floorplan
# ============================================================================

# The outline follows from the netlist: see floorplan_init.tcl
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_SCAN_AREA   = 0.073
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/floorplan_init.tcl
export FOOTPRINT_TCL         = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_replace.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO    = 1 1

export TAPCELL_TCL       = $(FLOW_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL      = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/place_done.tcl

# Layouts saved after each stage
export FLOW_DEF_DIR = $(WORK_HOME)/def
