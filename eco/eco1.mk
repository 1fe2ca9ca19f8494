# FUNCTIONAL ECO 1
# Release 1.1's routed database is the start. The patches in eco/ are applied to a copy of the RTL,
# testbench and design description, the copy is synthesized by the frozen script, and the ECO
# stage makes the routed database equal to that netlist. The ECO level has its own build folder,
# in which the final stage, GDS, views and checks of the main flow run unchanged.
ECO_BUILD ?= build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json rtl tb model
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START := $(FLOW_BUILD)/6_final.odb
ECO_THREADS ?= $(FLOW_THREADS)
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_NETLIST=$(ECO_BUILD)/synth/kdir.v \
  -o $(ECO_BUILD)/synth/kdir.v -o $(ECO_BUILD)/synth/kdir.hash \
  -o $(ECO_BUILD)/5_5_eco.odb -o $(ECO_BUILD)/5_5_eco.hash

.PHONY: eco_src eco_synth eco_patch eco eco_route eco_gds eco_views eco_handoff eco_frozen

# PATCHED COPY
# The copy's design description names the copy's files, since sign-off reads every path from the
# project's root.
$(ECO_BUILD)/src.hash: $(ECO_PATCHES) eco/eco1.mk FORCE
	$(call hashed,$(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED)))

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)

eco_src: $(ECO_SRC)/design.json

# SYNTHESIS
$(ECO_BUILD)/synth/kdir.hash: $(ECO_SRC)/design.json tools/synth.tcl $(CONSTRAINTS) FORCE
	$(call hashed,$(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS),TXN_DEPTH=$(TXN_DEPTH))

$(ECO_BUILD)/synth/kdir.v: $(ECO_BUILD)/synth/kdir.hash
	@mkdir -p $(ECO_BUILD)/logs
	$(SYNTH_RUN) $(@D) $(TXN_DEPTH) $(FLOW_THREADS) $(ECO_RTL_FILES) > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_BUILD)/logs/1_synth.log

eco_synth: $(ECO_BUILD)/synth/kdir.v

# PATCH
# The netlist comparison writes the database edits, its report and the cells that the [frozen]
# check must leave out.
ECO_LIBERTY = $(foreach flavor,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_*.lib*)) \
  $(foreach macro,$(HANDOFF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Two passes. The first takes the change into the start where the patched RTL names its new terms
# (the masked forward offers, the request turn's OR into lane 0's yield, and the held one-flit
# sends), and adds the new registers. The second mends every point that still differs, from the target's cones.
ECO_ADDED_STATE := 'u_dispatch.fwd_run*=0' 'u_dispatch.req_turn*=0' 'net:u_msg_out.*_held=0'
ECO_INSERT := 'u_dispatch.fwd_offer*=and_not:u_dispatch.req_first' 'u_dispatch.lane0_yields=or:u_dispatch.req_first' \
  'u_msg_out.direct_send=and_not:u_msg_out.direct_held' 'u_msg_out.want_offer=and_not:u_msg_out.offer_held' \
  'u_msg_out.want_cfg=and_not:u_msg_out.cfg_held'
ECO_SUBSTITUTE := 'u_dispatch.issue0_onehot*' 'u_dispatch.issue1_onehot*' 'u_dispatch.host_take_next*' \
  'u_msg_out.send_gathered' 'u_msg_out.send_offer' 'u_msg_out.send_cfg'
ECO_PROVE := 'u_msg_out.*' 'u_fab_link.*' 'u_table.*' 'u_host_link.*'
ECO_PATCH_RUN = python3 scripts/eco_patch.py --target $(ECO_BUILD)/synth/kdir.v --liberty $(ECO_LIBERTY) \
  --ignore-ports 'scan_out*' --added-state $(ECO_ADDED_STATE) --prove-points $(ECO_PROVE)

$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/synth/kdir.v $(FLOW_BUILD)/6_final.odb scripts/eco_patch.py
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_PATCH_RUN) --start $(FLOW_BUILD)/6_final.v --splice --insert $(ECO_INSERT) \
	  --substitute $(ECO_SUBSTITUTE) --prefix eco1a_ \
	  --tcl $(ECO_BUILD)/eco_edits_splice.tcl --netlist $(ECO_BUILD)/eco_spliced.v \
	  --swept-list $(ECO_BUILD)/eco_swept_splice.txt --report $(ECO_BUILD)/reports/eco_splice.txt \
	  > $(ECO_BUILD)/logs/5_5_splice.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/5_5_splice.log; exit 1)
	$(ECO_PATCH_RUN) --start $(ECO_BUILD)/eco_spliced.v --prefix eco1b_ --earlier-pass $(ECO_BUILD)/eco_swept_splice.txt \
	  --tcl $(ECO_BUILD)/eco_edits_cones.tcl --netlist $(ECO_BUILD)/eco_patched.v \
	  --frozen $(ECO_BUILD)/frozen_except.toml --report $(ECO_BUILD)/reports/eco_cones.txt \
	  > $(ECO_BUILD)/logs/5_5_cones.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/5_5_cones.log; exit 1)
	cat $(ECO_BUILD)/eco_edits_splice.tcl $(ECO_BUILD)/eco_edits_cones.tcl > $@.new
	@mv $@.new $@
	@grep -hE "^(changed compare|added registers|cells|check|splice:)" $(ECO_BUILD)/reports/eco_splice.txt \
	  $(ECO_BUILD)/reports/eco_cones.txt

eco_patch: $(ECO_BUILD)/eco_edits.tcl

# ECO STAGE
# Edits, placement of the new cells with every start cell locked, incremental routing, repair
# rounds on the new cells only, fill and extraction.
ECO_STAGE_INPUTS := flow/eco1.tcl flow/eco_round.tcl $(FLOW_COMMON)

$(ECO_BUILD)/5_5_eco.hash: $(ECO_STAGE_INPUTS) $(ECO_BUILD)/eco_edits.tcl $(ECO_START) FORCE
	$(call hashed,$(ECO_STAGE_INPUTS) $(ECO_BUILD)/eco_edits.tcl $(ECO_START),threads=$(ECO_THREADS))

$(ECO_BUILD)/5_5_eco.odb: $(ECO_BUILD)/5_5_eco.hash
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_START=$(ECO_START) ECO_START_CHAINS=$(FLOW_BUILD)/scan_chains.txt ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl \
	  FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(ECO_THREADS) $(PNR_RUN) flow/eco1.tcl > $(ECO_BUILD)/logs/5_5_eco.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/5_5_eco.log; exit 1)
	@grep -E "^eco: " $(ECO_BUILD)/logs/5_5_eco.log

eco: $(ECO_BUILD)/5_5_eco.odb

# FINAL STAGE, GDS AND VIEWS
# The main flow's rules, in the ECO level's folder. The ECO stage stands in for the frozen flow's
# last repair stage, so make takes its database as given.
eco_route: $(ECO_BUILD)/5_5_eco.odb
	$(ECO_MAKE) $(ECO_BUILD)/6_final.odb
	@grep -E "^(setup ss|hold)" $(ECO_BUILD)/logs/6_final.log

eco_gds: eco_route
	$(ECO_MAKE) gds

eco_views: eco_route
	$(ECO_MAKE) views

eco_handoff: eco_route
	$(ECO_MAKE) handoff SIGNOFF_OUT=build/signoff/kdir_eco1

# The cells that the ECO's [frozen] check leaves out, copied into the sign-off configuration.
eco_frozen: $(ECO_BUILD)/eco_edits.tcl
	cp $(ECO_BUILD)/frozen_except.toml signoff/kdir_eco1_frozen.toml
