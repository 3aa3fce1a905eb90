# ============================================================================
# tools.mk
# Tool commands and options of the design flow
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
POPPY   := poppy
EQCHECK := eqcheck

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(SYNTH) PLATFORM_DIR SDC OUT_DIR RTL_FILES.. writes OUT_DIR/vpu.v, its
# stages and hints for equivalence checking, and the reports
SYNTH := $(GATESYN) tools/synth.tcl

# The reference for equivalence checking: the RTL as word-level cells, with
# the scan outputs left out (they are compared in no mode)
SYNTH_REFERENCE := $(GATESYN) ref --top vpu --remove-port scan_out

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

OPENROAD_EXE := $(LAYPNR)
PNR          := $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Lines of a place and route log that fail the CI flow: an SDC object or
# exception that matches nothing, and a timing endpoint without a constraint
PNR_LOG_FAILURES := -e 'STA-[0-9]*\] .* not found' -e 'STA-[0-9]*\] .*does nothing' \
                    -e 'unconstrained endpoint'

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM := $(POPPY) sim

# ----------------------------------------------------------------------------
# Equivalence checking
# ----------------------------------------------------------------------------

EQUIV := $(EQCHECK) --config

# $(call equiv_job,REFERENCE,NETLIST,LIBRARIES,HINTS) prints the job file.
# Inputs lie one folder below the job's own folder. scan_en is held low, so
# the scan flops act as their functional flops; every clock of the design
# comes from core_clk through gates, so the control rule stays on. Inferred
# clock gates stand for the enables of the RTL, as the hints ask.
define equiv_job
input_paths:
  - ['$(1)', '$(1).boxes']
  - ['$(2)', '$(1).boxes']
verilog_design1_top: vpu
verilog_design2_top: vpu
liberty_files: [$(3)]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk]
reset: {rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['$(4)']
threads: $(THREADS)
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef
