# ============================================================================
# sim_checks.mk
# Reset X-check and scan shift simulation commands
# ============================================================================

# The Makefile includes this file after it has set BUILD, FLOW_DIR,
# KIT_PLATFORM and RTL_FILES, because the netlist is a prerequisite below.
ifndef FLOW_DIR
  $(error sim_checks.mk must be included after FLOW_DIR is set)
endif

SIM_CHECKS_DIR = $(BUILD)/sim_checks
SIM_SEEDS     ?= 1 2 3

# The netlist that both netlist checks simulate. The default is the placed
# netlist of the CI flow, whose chains are stitched. Sign-off passes the
# final netlist in SIM_NETLIST.
SIM_NETLIST ?= $(FLOW_DIR)/ci/vpu.v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt

# The kit's cell models hold the RVT names only. The check script writes
# aliases for the other flavours into the build folder at run time.
CELL_MODELS = $(wildcard $(KIT_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
MACRO_MODEL = tb/models/fakeregfile_128x64.sv
RTL_MODELS  = $(MACRO_MODEL) tb/models/asap7_icg.sv

# File list lines that load the cell models as a library
CELL_MODEL_LINES = $(foreach model,$(CELL_MODELS),'-v $(model)')

# Netlists run from X with zero-delay cells
NETLIST_SIM = $(SIM) -nospecify --threads $(THREADS)

SCAN_CHAIN_SIM = python3 scripts/scan_chain_sim.py

.PHONY: xcheck-rtl xcheck-netlist scan-shift xcheck-selftest scan-shift-selftest

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# $(call xcheck_run,FOLDER,SIMULATOR) runs the bench once a seed on FOLDER/files.f
define xcheck_run
	for seed in $(SIM_SEEDS); do \
	  if ! $(2) -f $(1)/files.f --top reset_xcheck_tb --seed $$seed > $(1)/seed$$seed.log 2>&1; then \
	    tail -25 $(1)/seed$$seed.log; echo "xcheck: failed with seed $$seed, see $(1)/seed$$seed.log"; exit 1; \
	  fi; \
	  grep -H "^XCHECK PASS" $(1)/seed$$seed.log; \
	done
endef

xcheck-rtl:
	rm -rf $(SIM_CHECKS_DIR)/xcheck_rtl
	mkdir -p $(SIM_CHECKS_DIR)/xcheck_rtl
	printf '%s\n' $(RTL_FILES) $(RTL_MODELS) tb/reset_xcheck_tb.sv > $(SIM_CHECKS_DIR)/xcheck_rtl/files.f
	$(call xcheck_run,$(SIM_CHECKS_DIR)/xcheck_rtl,$(SIM))

xcheck-netlist: $(SIM_NETLIST)
	rm -rf $(SIM_CHECKS_DIR)/xcheck_netlist
	mkdir -p $(SIM_CHECKS_DIR)/xcheck_netlist
	$(SCAN_CHAIN_SIM) aliases --netlist $(SIM_NETLIST) --models $(CELL_MODELS) --other $(MACRO_MODEL) \
	  --out $(SIM_CHECKS_DIR)/xcheck_netlist/cell_aliases.v
	printf '%s\n' $(SIM_NETLIST) $(SIM_CHECKS_DIR)/xcheck_netlist/cell_aliases.v \
	  $(CELL_MODEL_LINES) $(MACRO_MODEL) tb/reset_xcheck_tb.sv \
	  > $(SIM_CHECKS_DIR)/xcheck_netlist/files.f
	@echo "xcheck: netlist $(SIM_NETLIST)"
	$(call xcheck_run,$(SIM_CHECKS_DIR)/xcheck_netlist,$(NETLIST_SIM))

# A copy of the RTL whose read valid register has lost its reset must fail
xcheck-selftest:
	rm -rf $(SIM_CHECKS_DIR)/xcheck_bad
	mkdir -p $(SIM_CHECKS_DIR)/xcheck_bad/rtl
	cp $(RTL_FILES) $(SIM_CHECKS_DIR)/xcheck_bad/rtl/
	sed -i "/^ *rvalid_q *<= 1'b0;/d" $(SIM_CHECKS_DIR)/xcheck_bad/rtl/vpu_csr.sv
	! diff -q rtl/vpu_csr.sv $(SIM_CHECKS_DIR)/xcheck_bad/rtl/vpu_csr.sv > /dev/null
	printf '%s\n' $(addprefix $(SIM_CHECKS_DIR)/xcheck_bad/rtl/,$(notdir $(RTL_FILES))) \
	  $(RTL_MODELS) tb/reset_xcheck_tb.sv > $(SIM_CHECKS_DIR)/xcheck_bad/files.f
	if $(SIM) -f $(SIM_CHECKS_DIR)/xcheck_bad/files.f --top reset_xcheck_tb --seed 1 \
	    > $(SIM_CHECKS_DIR)/xcheck_bad/sim.log 2>&1; then \
	  echo "xcheck: passed a design with a register out of reset"; exit 1; \
	fi
	grep -m 2 "s_axi_rvalid is x" $(SIM_CHECKS_DIR)/xcheck_bad/sim.log
	grep "XCHECK FAIL" $(SIM_CHECKS_DIR)/xcheck_bad/sim.log
	@echo "xcheck: rejects the bad case"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

scan-shift: $(SIM_NETLIST)
	rm -rf $(SIM_CHECKS_DIR)/scan_shift
	mkdir -p $(SIM_CHECKS_DIR)/scan_shift
	@echo "scan shift: netlist $(SIM_NETLIST), chains $(SCAN_CHAIN_LIST)"
	$(SCAN_CHAIN_SIM) bench --netlist $(SIM_NETLIST) --chains $(SCAN_CHAIN_LIST) --models $(CELL_MODELS) \
	  --other $(MACRO_MODEL) --out $(SIM_CHECKS_DIR)/scan_shift
	printf '%s\n' $(SIM_NETLIST) $(SIM_CHECKS_DIR)/scan_shift/cell_aliases.v $(CELL_MODEL_LINES) \
	  $(MACRO_MODEL) $(SIM_CHECKS_DIR)/scan_shift/scan_shift_tb.sv > $(SIM_CHECKS_DIR)/scan_shift/files.f
	if ! $(NETLIST_SIM) -f $(SIM_CHECKS_DIR)/scan_shift/files.f --top scan_shift_tb --seed 1 \
	    > $(SIM_CHECKS_DIR)/scan_shift/sim.log 2>&1; then \
	  tail -25 $(SIM_CHECKS_DIR)/scan_shift/sim.log; exit 1; \
	fi
	grep "^SCAN PASS" $(SIM_CHECKS_DIR)/scan_shift/sim.log

# A copy of the netlist with two chain links exchanged must fail
scan-shift-selftest: $(SIM_NETLIST)
	rm -rf $(SIM_CHECKS_DIR)/scan_shift_bad
	mkdir -p $(SIM_CHECKS_DIR)/scan_shift_bad
	$(SCAN_CHAIN_SIM) swap --netlist $(SIM_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	  --out $(SIM_CHECKS_DIR)/scan_shift_bad/vpu.v
	$(SCAN_CHAIN_SIM) bench --netlist $(SIM_CHECKS_DIR)/scan_shift_bad/vpu.v --chains $(SCAN_CHAIN_LIST) \
	  --models $(CELL_MODELS) --other $(MACRO_MODEL) --out $(SIM_CHECKS_DIR)/scan_shift_bad
	printf '%s\n' $(SIM_CHECKS_DIR)/scan_shift_bad/vpu.v $(SIM_CHECKS_DIR)/scan_shift_bad/cell_aliases.v \
	  $(CELL_MODEL_LINES) $(MACRO_MODEL) $(SIM_CHECKS_DIR)/scan_shift_bad/scan_shift_tb.sv \
	  > $(SIM_CHECKS_DIR)/scan_shift_bad/files.f
	if $(NETLIST_SIM) -f $(SIM_CHECKS_DIR)/scan_shift_bad/files.f --top scan_shift_tb --seed 1 \
	    > $(SIM_CHECKS_DIR)/scan_shift_bad/sim.log 2>&1; then \
	  echo "scan shift: passed a netlist with two links exchanged"; exit 1; \
	fi
	grep -m 4 "^SCAN: scan_out" $(SIM_CHECKS_DIR)/scan_shift_bad/sim.log
	grep "SCAN FAIL" $(SIM_CHECKS_DIR)/scan_shift_bad/sim.log
	@echo "scan shift: rejects the bad case"
