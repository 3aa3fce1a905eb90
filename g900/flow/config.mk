# ============================================================================
# config.mk
# Speed grade 900: layout flow settings
# ============================================================================

# The grade is laid out by the release's settings and scripts, with its own
# constraints, netlist, outline and build folder.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export WORK_HOME    = $(PROJECT_ROOT)/build/g900/flow
export FLOW_VARIANT = g900

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/g900/synth/vpu.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/build/g900/flow_sdc/flow.sdc
export SHIFT_SDC_FILE      = $(PROJECT_ROOT)/g900/constraints/shift.sdc

# ============================================================================
# Floorplan
# ============================================================================

# Die and core of release 1.2's final layout, without sizing
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/g900/flow/floorplan_outline.tcl
export OUTLINE_DEF       = $(PROJECT_ROOT)/build/g900/start/vpu.def
