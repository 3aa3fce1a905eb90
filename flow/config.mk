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
# The flow's constraints with test_mode held low (see the Makefile). The
# name of our own survives the steps that unset SDC_FILE.
export SDC_FILE            = $(PROJECT_ROOT)/build/flow_sdc/flow.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)
export SHIFT_SDC_FILE      = $(PROJECT_ROOT)/constraints/shift.sdc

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
export MACRO_CHANNEL_UM    = 10.0
export MACRO_PLACE_HALO    = 1 1

# Rows stop 1.08 um short of the macros' sides, which leaves the router
# room to reach the pins on M4.
export TAPCELL_TCL       = $(FLOW_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL      = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_pins.tcl

# ============================================================================
# Placement
# ============================================================================

# A target density at the starting utilization spreads the logic evenly;
# at 0.60 the middle of the core overflowed horizontally at global route.
export PLACE_DENSITY          = 0.52
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Setup alone is repaired after placement (place_repair.tcl); hold waits
# for the clock tree and is repaired on global routes. The margins are in
# ps. From global route to sign-off, hold fell by up to 8.8 ps at ends that
# the repair had left within 15 ps (run 04, record 05), so the hold margin
# is 10 ps.
export TNS_END_PERCENT    = 100
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# Wires were estimated up to a quarter faster than extraction finds them:
# a hold buffer that met its 320 ps slew limit on global routes reached
# 402 ps at sign-off. Slew and capacitance are repaired with that margin.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/place_done.tcl

# Layouts saved after each stage
export FLOW_DEF_DIR = $(WORK_HOME)/def

# ============================================================================
# Clock tree
# ============================================================================

# The tree is built by cts.tcl; the flow's own step keeps it. Timing is
# repaired in cts_done.tcl, once the constraints are read again for the
# built tree.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export CTS_ARGS               = -keep_tree -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_done.tcl

# ============================================================================
# Routing
# ============================================================================

# Signals on M2 to M7; the tree's upper nets on M5 and above
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

export FASTROUTE_TCL         = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_done.tcl

# ============================================================================
# ECO
# ============================================================================

# Hold slack in ps that each endpoint keeps after the ECO, in each mode at
# each corner. The ECO's extraction equals sign-off's, and its timer read
# up to 0.6 ps less slack than sign-off's on run 06; the rest covers the new
# cells' own wires.
export ECO_HOLD_TARGET_PS = 2
