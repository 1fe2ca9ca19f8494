# EQUIVALENCE
# The placed netlist, with its scan chains, is proved equal to the RTL in functional mode.
EQUIV_NETLIST = $(FLOW_BUILD)/3_4_netlist.v
EQUIV_LOG = $(FLOW_BUILD)/logs/4_equiv.log
EQUIV_THREADS ?= 6
EQUIV_BUDGET_S ?= 660
export EQUIV_THREADS EQUIV_BUDGET_S

# The stage hashes record what was synthesized. An RTL file changed since then would fail the
# proof for the wrong reason, so it stops the check with its own message.
SYNTH_INPUTS_UNCHANGED = head -n -1 $(FLOW_BUILD)/synth/kdir.hash | md5sum --check --quiet \
  || (echo "the synthesis inputs changed after synthesis: run make equiv again" >&2; exit 1)

$(EQUIV_NETLIST): $(FLOW_BUILD)/3_3_place.odb flow/netlist.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR_RUN) flow/netlist.tcl > $(FLOW_BUILD)/logs/3_4_netlist.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/3_4_netlist.log; exit 1)

equiv: $(EQUIV_NETLIST)
	@$(SYNTH_INPUTS_UNCHANGED)
	tools/equiv.sh $(EQUIV_NETLIST) $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equiv $(TXN_DEPTH) $(RTL_FILES) \
	  > $(EQUIV_LOG) 2>&1 || (grep -v "^Warning: \[SV-" $(EQUIV_LOG) | tail -30; exit 1)
	@$(SYNTH_INPUTS_UNCHANGED)
	@grep -v "^Warning: \[SV-" $(EQUIV_LOG) | tail -5

# ROUTED NETLIST
# The same proof on the netlist of the final stage, which carries the clock trees, hold buffers and
# the repairs of routing. Fillers, decaps and taps are left out of that netlist.
EQUIV_ROUTED_NETLIST = $(FLOW_BUILD)/6_final.v
EQUIV_ROUTED_LOG = $(FLOW_BUILD)/logs/6_equiv.log

.PHONY: equiv_routed
equiv_routed: $(FLOW_BUILD)/6_final.odb
	@$(SYNTH_INPUTS_UNCHANGED)
	tools/equiv.sh $(EQUIV_ROUTED_NETLIST) $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equiv_routed $(TXN_DEPTH) $(RTL_FILES) \
	  > $(EQUIV_ROUTED_LOG) 2>&1 || (grep -v "^Warning: \[SV-" $(EQUIV_ROUTED_LOG) | tail -30; exit 1)
	@$(SYNTH_INPUTS_UNCHANGED)
	@grep -v "^Warning: \[SV-" $(EQUIV_ROUTED_LOG) | tail -5
