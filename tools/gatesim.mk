# GATE-LEVEL SIMULATION
# Scan shift and four-state reset tests of a netlist, placed by default. Set NETLIST to run them
# on another one, such as the routed netlist. Inputs are copied into a folder of their own under
# GATESIM_BUILD, so nothing is written beside the netlist.
NETLIST ?= $(FLOW_BUILD)/3_4_netlist.v
CHAIN_LIST ?= $(FLOW_BUILD)/scan_chains.txt
GATESIM_BUILD ?= build/gatesim
GATESIM_THREADS ?= 2
GATESIM_TIMEOUT_S ?= 900
RESET_SIM_ARGS ?=

GATESIM_DIR = $(GATESIM_BUILD)/$(basename $(notdir $(NETLIST)))
GATESIM_CELLS = $(GATESIM_DIR)/cells.v
GATESIM_SRAMS = model/sram/fakeram_256x128.sv model/sram/fakeram_256x64.sv model/sram/fakeregfile_128x64.sv

# Four-state simulation from X, without timing checks.
GATESIM_RUN = timeout $(GATESIM_TIMEOUT_S) $(SIM) sim --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS)
GATESIM_NETLIST_RUN = $(GATESIM_RUN) -nospecify rtl/kdir_pkg.sv $(GATESIM_CELLS) $(GATESIM_DIR)/netlist.v $(GATESIM_SRAMS)

# The result lines of a run, and its verdict: the run must exit 0 and print its pass line.
# log file, pass line
gatesim_verdict = status=$$?; grep -E "^(SCAN|RESET|FATAL)" $(1); \
  if [ $$status -ne 0 ] || ! grep -q "^$(2)" $(1); then echo "failed, see $(1)" >&2; exit 1; fi

.PHONY: scan_shift reset_sim reset_sim_rtl gatesim_inputs gatesim_selftest

gatesim_inputs: $(NETLIST)
	@mkdir -p $(GATESIM_DIR)
	cp $(NETLIST) $(GATESIM_DIR)/netlist.v
	python3 tb/scan/cell_models.py $(GATESIM_DIR)/netlist.v $(GATESIM_CELLS)

# SCAN SHIFT
scan_shift: gatesim_inputs $(CHAIN_LIST)
	cp $(CHAIN_LIST) $(GATESIM_DIR)/scan_chains.txt
	python3 tb/scan/scan_chains.py $(GATESIM_DIR)/netlist.v $(GATESIM_DIR)/scan_chains.table \
	  --chain-list $(GATESIM_DIR)/scan_chains.txt > $(GATESIM_DIR)/scan_chains.log
	@grep -v " traced, " $(GATESIM_DIR)/scan_chains.log
	@$(GATESIM_NETLIST_RUN) tb/scan/kdir_scan_tb.sv --top kdir_scan_tb \
	  +chains=$(GATESIM_DIR)/scan_chains.table > $(GATESIM_DIR)/scan_shift.log 2>&1; \
	  $(call gatesim_verdict,$(GATESIM_DIR)/scan_shift.log,SCAN PASS)

# RESET
reset_sim: gatesim_inputs
	@$(GATESIM_NETLIST_RUN) tb/reset/kdir_reset_tb.sv --top kdir_reset_tb $(RESET_SIM_ARGS) \
	  > $(GATESIM_DIR)/reset_sim.log 2>&1; \
	  $(call gatesim_verdict,$(GATESIM_DIR)/reset_sim.log,RESET PASS)

reset_sim_rtl:
	@mkdir -p $(GATESIM_BUILD)/rtl
	@$(GATESIM_RUN) -Irtl $(RTL_FILES) model/cells/*.sv $(GATESIM_SRAMS) tb/reset/kdir_reset_tb.sv \
	  --top kdir_reset_tb $(RESET_SIM_ARGS) > $(GATESIM_BUILD)/rtl/reset_sim.log 2>&1; \
	  $(call gatesim_verdict,$(GATESIM_BUILD)/rtl/reset_sim.log,RESET PASS)

# SELF TEST
# Each test must fail on a netlist broken on purpose: a scan input left open, the scan inputs
# of two chains crossed, and the fabric reset synchronizer's input tied high. The reset test
# must also fail on pulses shorter than its minimum.
GATESIM_BROKEN = $(GATESIM_DIR)/broken

# broken netlist, testbench, top, plusargs, log, line that the failure must print
gatesim_expect_failure = $(GATESIM_RUN) -nospecify rtl/kdir_pkg.sv $(GATESIM_CELLS) $(1) $(GATESIM_SRAMS) \
  $(2) --top $(3) $(4) > $(5) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q "$(6)" $(5); then echo "failed as it must: $$(grep -m1 "$(6)" $(5))"; \
  else echo "did not fail on a broken input, see $(5)" >&2; exit 1; fi

gatesim_selftest: gatesim_inputs $(CHAIN_LIST)
	@mkdir -p $(GATESIM_BROKEN)
	cp $(CHAIN_LIST) $(GATESIM_DIR)/scan_chains.txt
	python3 -B tb/scan/break_chain.py $(GATESIM_DIR)/netlist.v $(GATESIM_BROKEN)/cut.v --cut 5:700
	python3 tb/scan/scan_chains.py $(GATESIM_BROKEN)/cut.v $(GATESIM_BROKEN)/cut.table \
	  --chain-list $(GATESIM_DIR)/scan_chains.txt > $(GATESIM_BROKEN)/cut_chains.log
	@$(call gatesim_expect_failure,$(GATESIM_BROKEN)/cut.v,tb/scan/kdir_scan_tb.sv,kdir_scan_tb,+chains=$(GATESIM_BROKEN)/cut.table,$(GATESIM_BROKEN)/cut.log,SCAN FAIL 1 of 16)
	python3 -B tb/scan/break_chain.py $(GATESIM_DIR)/netlist.v $(GATESIM_BROKEN)/crossed.v --swap 2:300 3:300
	python3 tb/scan/scan_chains.py $(GATESIM_BROKEN)/crossed.v $(GATESIM_BROKEN)/crossed.table \
	  --chain-list $(GATESIM_DIR)/scan_chains.txt > $(GATESIM_BROKEN)/crossed_chains.log
	@$(call gatesim_expect_failure,$(GATESIM_BROKEN)/crossed.v,tb/scan/kdir_scan_tb.sv,kdir_scan_tb,+chains=$(GATESIM_BROKEN)/crossed.table,$(GATESIM_BROKEN)/crossed.log,SCAN FAIL 2 of 16)
	python3 tb/reset/tie_pin.py $(GATESIM_DIR)/netlist.v $(GATESIM_BROKEN)/tied.v \
	  u_clock_reset.u_fab_reset_sync.sync_stage1 D 1
	@$(call gatesim_expect_failure,$(GATESIM_BROKEN)/tied.v,tb/reset/kdir_reset_tb.sv,kdir_reset_tb,,$(GATESIM_BROKEN)/tied.log,fab_tx_valid is x)
	@$(call gatesim_expect_failure,$(GATESIM_DIR)/netlist.v,tb/reset/kdir_reset_tb.sv,kdir_reset_tb,+reset_ns=3,$(GATESIM_BROKEN)/short_pulse.log,RESET FAIL)
