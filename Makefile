all: place

include tools/tools.mk
-include model/murphi/model.mk

TXN_DEPTH ?= 16
FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/kdir.v
export FLOW_BUILD FLOW_NETLIST FLOW_THREADS

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/kdir_pkg.sv $(filter-out rtl/kdir_pkg.sv,$(wildcard rtl/*.sv))
endif

CONSTRAINTS := constraints/kdir_func.sdc constraints/kdir_shift.sdc constraints/kdir_common.sdc
FLOW_COMMON := flow/settings.tcl flow/extract.tcl $(CONSTRAINTS) tools/tools.mk tools/layout_hooks.tcl

.PHONY: signoff all synth floorplan place cts route clocks clocks_routed gds views figures model test ci early check_floorplan equiv image picture clean_flow FORCE

# HASHED INPUTS
# A stage is redone when the content of its inputs changes, not their dates. Each stage keeps the
# checksums of its inputs in a .hash file, which is rewritten only when they differ.
# The new checksums go to a file of the shell's own, because CI runs several make calls at once
# on one build.
define hashed
	@mkdir -p $(@D)
	@new=$@.new.$$$$; (md5sum $(1); echo "$(TOOL_VERSIONS) $(2)") > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

# SYNTHESIS
synth: $(FLOW_NETLIST)

$(FLOW_BUILD)/synth/kdir.hash: $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) FORCE
	$(call hashed,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS),TXN_DEPTH=$(TXN_DEPTH))

$(FLOW_BUILD)/synth/kdir.v: $(FLOW_BUILD)/synth/kdir.hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(SYNTH_RUN) $(@D) $(TXN_DEPTH) $(FLOW_THREADS) $(RTL_FILES) > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(FLOW_BUILD)/logs/1_synth.log

# LAYOUT STAGES
# stage name, script, sourced scripts, input
define stage
$(FLOW_BUILD)/$(1).hash: $(2) $(3) $(4) $(FLOW_COMMON) FORCE
	$$(call hashed,$(2) $(3) $(4) $(FLOW_COMMON))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(PNR_RUN) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1)
endef

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,flow/macros.tcl flow/tap.tcl,$(FLOW_NETLIST)))
$(eval $(call stage,2_2_pdn,flow/pdn.tcl,,$(FLOW_BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_io,flow/io.tcl,,$(FLOW_BUILD)/2_2_pdn.odb))
$(eval $(call stage,2_4_scan,flow/scan_swap.tcl,,$(FLOW_BUILD)/2_3_io.odb))
$(eval $(call stage,3_1_global,flow/global_place.tcl,,$(FLOW_BUILD)/2_4_scan.odb))
$(eval $(call stage,3_2_stitch,flow/scan_stitch.tcl,,$(FLOW_BUILD)/3_1_global.odb))
$(eval $(call stage,3_3_place,flow/detail_place.tcl,flow/report.tcl,$(FLOW_BUILD)/3_2_stitch.odb))
$(eval $(call stage,4_1_cts,flow/cts.tcl,flow/skew_schedule.tcl flow/crossing_hold.tcl,$(FLOW_BUILD)/3_3_place.odb))
$(eval $(call stage,5_1_groute,flow/global_route.tcl,flow/crossing_hold.tcl,$(FLOW_BUILD)/4_1_cts.odb))
$(eval $(call stage,5_2_droute,flow/detail_route.tcl,,$(FLOW_BUILD)/5_1_groute.odb))
$(eval $(call stage,5_3_fill,flow/fill.tcl,,$(FLOW_BUILD)/5_2_droute.odb))
$(eval $(call stage,5_4_shift,flow/eco_shift.tcl,flow/eco_round.tcl flow/crossing_hold.tcl,$(FLOW_BUILD)/5_3_fill.odb))
$(eval $(call stage,5_5_eco,flow/eco.tcl,flow/eco_round.tcl,$(FLOW_BUILD)/5_4_shift.odb))
$(eval $(call stage,6_final,flow/final.tcl,,$(FLOW_BUILD)/5_5_eco.odb))

floorplan: $(FLOW_BUILD)/2_4_scan.odb
place: $(FLOW_BUILD)/3_3_place.odb
	@grep -E "^slack " $(FLOW_BUILD)/logs/3_3_place.log
cts: $(FLOW_BUILD)/4_1_cts.odb
	@grep -E "^(setup|hold) ss " $(FLOW_BUILD)/logs/4_1_cts.log
	@grep -E "^hold ff " $(FLOW_BUILD)/logs/4_1_cts.log
route: $(FLOW_BUILD)/6_final.odb
	@grep -E "^(router violations|wire length)" $(FLOW_BUILD)/logs/5_2_droute.log
	@grep -E "^(eco|router violations)" $(FLOW_BUILD)/logs/5_4_shift.log $(FLOW_BUILD)/logs/5_5_eco.log
	@grep -E "^(setup ss|hold)" $(FLOW_BUILD)/logs/6_final.log

# CLOCK TREE CHECK
# Insertion delay, skew and scheduled offsets, on the placement estimate after the tree and on
# extracted wires after routing.
clocks: $(FLOW_BUILD)/4_1_cts.odb
	CLOCK_LAYOUT=$< $(PNR_RUN) scripts/clock_report.tcl
clocks_routed: $(FLOW_BUILD)/6_final.odb
	CLOCK_LAYOUT=$< ROUTED=1 $(PNR_RUN) scripts/clock_report.tcl

# HAND-OFF
include flow/handoff.mk
include scripts/handoff_reports.mk

# CHECKS
check_floorplan: $(FLOW_BUILD)/3_3_place.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

early: $(FLOW_BUILD)/3_3_place.odb
	signoff run signoff/kdir.toml --early $(FLOW_BUILD)/3_3_place.def

include tools/equiv.mk
include tools/gatesim.mk
include tools/bench.mk

image: $(FLOW_BUILD)/3_3_place.odb
	LAYOUT_DEF=$(FLOW_BUILD)/3_3_place.def LAYOUT_IMAGE=$(FLOW_BUILD)/3_3_place.png LAYOUT_IMAGE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl

# The picture in the documents shows the routed layout, which the viewer draws legibly only at
# about 8 pixels per micron, so it is drawn at 2400 pixels and scaled down to 600.
PICTURE := doc/images/kdir_routed.png

picture: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(dir $(PICTURE))
	LAYOUT_DEF=$(FLOW_BUILD)/6_final.def LAYOUT_IMAGE=$(FLOW_BUILD)/6_final_cells.png LAYOUT_IMAGE_WIDTH=2400 \
	  LAYOUT_IMAGE_VIEW=cells LAYOUT_OUTLINES=$(FLOW_BUILD)/6_final_outlines.mvg \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl
	convert $(FLOW_BUILD)/6_final_cells.png -fill none -strokewidth 6 \
	  -draw "$$(cat $(FLOW_BUILD)/6_final_outlines.mvg)" -resize 600x -colors 64 -strip $(PICTURE)

# SIGN-OFF
# Every stage from a clean checkout, the whole sign-off run and the project's own scripts.
signoff:
	scripts/signoff.sh

# CONTINUOUS INTEGRATION
test ci:
	scripts/ci.sh

clean_flow:
	rm -rf $(FLOW_BUILD)

FORCE:
