# HAND-OFF
FINAL_ODB := $(FLOW_BUILD)/6_final.odb
FINAL_DEF := $(FLOW_BUILD)/6_final.def
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
HANDOFF_FLAVORS := R L SL
HANDOFF_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64

.PHONY: gds views figures handoff

# GDS
# The platform ships no layout for its fake memories. They stay empty cells, which sign-off reads as
# black boxes by their LEF pins. A macro with a layout of its own is added with MACRO_GDS.
MACRO_GDS ?=
GDS_ALLOW_EMPTY ?= fake.*

gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FINAL_ODB) scripts/gds_merge.py
	@mkdir -p $(FLOW_BUILD)/logs
	$(PYTHON_EXE) scripts/gds_merge.py $(FINAL_DEF) $@.new \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavor,$(HANDOFF_FLAVORS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  $(foreach macro,$(HANDOFF_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach layout,$(MACRO_GDS),--gds $(layout)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1)
	@mv $@.new $@
	@grep "^gds_merge" $(FLOW_BUILD)/logs/6_gds.log

# HAND-OFF FOLDER
# Every delivered view lands in HANDOFF_DIR. Logs, run times and the read-back results stay in
# HANDOFF_WORK, outside the manifest.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_STAMP = commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no -- flow scripts constraints tools), with local changes)
HANDOFF_TIME ?= /usr/bin/time -f "%e s, %M kB"
READBACK_RUN ?= openroad -exit -no_init -threads $(FLOW_THREADS)

# Each step runs with its log and run time in HANDOFF_WORK. A failed step removes its target.
# step name, command, file that the step must write (default the target)
define handoff_step
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/times
	$(HANDOFF_TIME) -o $(HANDOFF_WORK)/times/$(1) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
	  || (rm -f $@; tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1)
	@test -s $(or $(3),$@) || (rm -f $@; echo "$(1) wrote no $(or $(3),$@)"; exit 1)
endef

# ROUTED DATABASE
HANDOFF_COPIES := $(HANDOFF_DIR)/kdir.odb $(HANDOFF_DIR)/kdir.def $(HANDOFF_DIR)/kdir.v $(HANDOFF_DIR)/kdir.gds

$(HANDOFF_DIR)/kdir.odb: $(FINAL_ODB)
$(HANDOFF_DIR)/kdir.def: $(FINAL_ODB)
$(HANDOFF_DIR)/kdir.v: $(FINAL_ODB)
$(HANDOFF_DIR)/kdir.gds: $(FLOW_BUILD)/6_final.gds
$(HANDOFF_DIR)/kdir.odb $(HANDOFF_DIR)/kdir.def $(HANDOFF_DIR)/kdir.v $(HANDOFF_DIR)/kdir.gds:
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/6_final$(suffix $@) $@.new
	@mv $@.new $@

# PARASITICS
# One extraction a corner, each in its own session with the corner's model of the rules file and
# the cut resistances of the settings. It runs in the open timer, as sign-off's extraction does,
# because the router's extractor reads the clock trees a few ps fast.
VIEWS_RUN ?= $(PNR_RUN)
HANDOFF_EXTRACT_RUN ?= openroad -exit -no_init -threads 1
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/kdir_$(corner).spef)

$(HANDOFF_SPEF): $(HANDOFF_DIR)/kdir_%.spef: $(FINAL_ODB) flow/handoff_spef.tcl $(FLOW_COMMON)
	$(call handoff_step,spef_$*,env HANDOFF_CORNER=$* HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$@ \
	  $(HANDOFF_EXTRACT_RUN) flow/handoff_spef.tcl)

# CONSTRAINTS
# Each mode and corner gets constraints that read alone, with the port delays resolved against
# that corner's routed clock arrivals. The functional session at SS also writes the skew schedule.
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/kdir_$(mode)_$(corner).sdc))
HANDOFF_SKEW := $(HANDOFF_DIR)/kdir_skew_schedule.sdc
HANDOFF_SDC_INPUTS := flow/handoff_sdc.tcl flow/handoff_common.tcl flow/skew_schedule.tcl $(FLOW_COMMON)

# mode, corner
define handoff_sdc_rule
$(HANDOFF_DIR)/kdir_$(1)_$(2).sdc $(if $(filter func_SS,$(1)_$(2)),$(HANDOFF_SKEW)) &: \
    $(HANDOFF_DIR)/kdir_$(2).spef $(FINAL_ODB) $(HANDOFF_SDC_INPUTS)
	$$(call handoff_step,sdc_$(1)_$(2),env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DEF=$(FINAL_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/kdir_$(2).spef HANDOFF_SDC=$(HANDOFF_DIR)/kdir_$(1)_$(2).sdc \
	  HANDOFF_SKEW_SDC=$(if $(filter func_SS,$(1)_$(2)),$(HANDOFF_SKEW)) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_STAMP="$$(HANDOFF_STAMP)" $(VIEWS_RUN) flow/handoff_sdc.tcl)
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# SIGN-OFF ARRIVALS
# The mean clock arrivals of each mode and corner are measured again on sign-off's own extraction,
# in a session like that of the constraints, and the summary compares them. SIGNOFF_OUT is the
# folder of the sign-off run, build/signoff/kdir for make signoff and build/signoff_release for a
# release run.
SIGNOFF_OUT ?= build/signoff/kdir
HANDOFF_ARRIVALS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/signoff_arrival_$(mode)_$(corner).txt))

# The arrivals and the summary are redone when the sign-off run or its extraction changes, since a
# release run's SPEF can be older than the arrivals measured on that of make signoff.
SIGNOFF_SOURCE := $(HANDOFF_WORK)/signoff_source.txt

$(SIGNOFF_SOURCE): $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef) FORCE
	@mkdir -p $(HANDOFF_WORK)
	@(echo "$(SIGNOFF_OUT)" && cd $(SIGNOFF_OUT)/parasitics && md5sum $(addsuffix .spef,$(HANDOFF_CORNERS))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# mode, corner
define signoff_arrival_rule
$(HANDOFF_WORK)/signoff_arrival_$(1)_$(2).txt: $(SIGNOFF_OUT)/parasitics/$(2).spef $(SIGNOFF_SOURCE) $(FINAL_ODB) $(HANDOFF_SDC_INPUTS)
	$$(call handoff_step,arrival_$(1)_$(2),env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DEF=$(FINAL_DEF) \
	  HANDOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef HANDOFF_SDC= HANDOFF_ARRIVALS=$$@ \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_STAMP="$$(HANDOFF_STAMP)" $(VIEWS_RUN) flow/handoff_sdc.tcl)
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call signoff_arrival_rule,$(mode),$(corner)))))

# A sign-off run without its extraction stops the hand-off here rather than at the summary.
$(SIGNOFF_OUT)/parasitics/%.spef:
	@echo "FAIL $@ is missing: the arrival check needs the extraction of a sign-off run (SIGNOFF_OUT=$(SIGNOFF_OUT))"
	@exit 1

# VIEWS
# Each view is written in a session of its own, so no corner's timing reaches another's model.
VIEWS_DIR := $(HANDOFF_DIR)
VIEWS_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/kdir_$(corner).lib)
VIEWS := $(VIEWS_DIR)/kdir.lef $(VIEWS_LIB)

views: $(VIEWS)

$(VIEWS_DIR)/kdir.lef: $(FINAL_ODB) flow/views.tcl flow/handoff_common.tcl $(FLOW_COMMON)
	$(call handoff_step,view_abstract,env VIEWS_VIEW=abstract VIEWS_DEF=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_WORK=$(HANDOFF_WORK)/views \
	  $(VIEWS_RUN) flow/views.tcl)

$(VIEWS_LIB): $(VIEWS_DIR)/kdir_%.lib: $(HANDOFF_DIR)/kdir_%.spef $(HANDOFF_DIR)/kdir_func_%.sdc $(FINAL_ODB) \
    flow/views.tcl flow/handoff_common.tcl $(FLOW_COMMON)
	$(call handoff_step,view_$*,env VIEWS_VIEW=$* VIEWS_DEF=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_WORK=$(HANDOFF_WORK)/views \
	  VIEWS_SDC=$(HANDOFF_DIR)/kdir_func_$*.sdc VIEWS_SPEF=$(HANDOFF_DIR)/kdir_$*.spef $(VIEWS_RUN) flow/views.tcl)

# READ-BACK
# The open timer reads every view once: the netlist with each corner's constraints and parasitics,
# the abstract and each model behind a wrapper, and the shift constraints. A log passes only when
# no warning or error is printed while a view is read.
READBACK_LOGS := $(foreach kind,netlist model shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback_$(kind)_$(corner).log))
READBACK_INPUTS := scripts/handoff_readback.tcl scripts/handoff_report.py flow/handoff_common.tcl flow/settings.tcl

# kind, corner, views read
define readback_rule
$(HANDOFF_WORK)/readback_$(1)_$(2).log: $(3) $(READBACK_INPUTS)
	$$(call handoff_step,readback_$(1)_$(2),env READBACK_KIND=$(1) READBACK_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_WORK=$(HANDOFF_WORK) $(READBACK_RUN) scripts/handoff_readback.tcl,$(HANDOFF_WORK)/logs/readback_$(1)_$(2).log)
	@cp $(HANDOFF_WORK)/logs/readback_$(1)_$(2).log $$@.new
	@$(PYTHON_EXE) scripts/handoff_report.py logs $$@.new || (rm -f $$@ $$@.new; exit 1)
	@mv $$@.new $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_rule,netlist,$(corner),$(addprefix $(HANDOFF_DIR)/,kdir.v kdir_func_$(corner).sdc kdir_$(corner).spef kdir_skew_schedule.sdc))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_rule,model,$(corner),$(addprefix $(HANDOFF_DIR)/,kdir.v kdir.lef kdir_$(corner).lib kdir_func_$(corner).sdc))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_rule,shift,$(corner),$(addprefix $(HANDOFF_DIR)/,kdir.v kdir_shift_$(corner).sdc))))

# LIBERTY AGAINST THE NETLIST
HANDOFF_COMPARE := $(HANDOFF_DIR)/kdir_liberty_vs_netlist.txt
HANDOFF_SUMMARY := $(HANDOFF_DIR)/kdir_handoff_summary.txt

$(HANDOFF_COMPARE) $(HANDOFF_SUMMARY) &: $(READBACK_LOGS) $(HANDOFF_ARRIVALS) $(SIGNOFF_SOURCE) scripts/handoff_report.py
	$(PYTHON_EXE) scripts/handoff_report.py summary --work $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS) \
	  --handoff $(HANDOFF_DIR) --differences $(HANDOFF_COMPARE) --summary $(HANDOFF_SUMMARY) --stamp "$(HANDOFF_STAMP)" \
	  --signoff $(SIGNOFF_OUT)

# MANIFEST
HANDOFF_FILES := $(HANDOFF_COPIES) $(VIEWS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_SKEW) $(HANDOFF_COMPARE) $(HANDOFF_SUMMARY)

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && md5sum $(notdir $(HANDOFF_FILES)) > MANIFEST.md5.new && mv MANIFEST.md5.new MANIFEST.md5
	cd $(HANDOFF_DIR) && md5sum --check --quiet --strict MANIFEST.md5
	@extra=$$(cd $(HANDOFF_DIR) && ls -p | grep -v / | grep -vxF -e MANIFEST.md5 $(addprefix -e ,$(notdir $(HANDOFF_FILES)))); \
	  if [ -n "$$extra" ]; then echo "handoff: files outside the manifest: $$extra"; exit 1; fi
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)/MANIFEST.md5"

# FIGURES
figures: $(FINAL_ODB)
	@mkdir -p $(FLOW_BUILD)/logs
	FIGURES_DEF=$(FINAL_DEF) openroad -exit -no_init scripts/layout_figures.tcl \
	  > $(FLOW_BUILD)/logs/6_figures.log 2>&1; status=$$?; grep -E "^(figure|outside|Error)" $(FLOW_BUILD)/logs/6_figures.log; exit $$status
