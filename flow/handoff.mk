# HAND-OFF
FINAL_ODB := $(FLOW_BUILD)/6_final.odb
FINAL_DEF := $(FLOW_BUILD)/6_final.def
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
HANDOFF_FLAVORS := R L SL
HANDOFF_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64

.PHONY: gds views figures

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

# VIEWS
# Each view is written in a session of its own, so no corner's timing reaches another's model.
# The router's extraction refuses a layout with shorts. VIEWS_RUN="openroad -exit -no_init"
# extracts it regardless.
VIEWS_RUN ?= $(PNR_RUN)
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS := $(VIEWS_DIR)/kdir.lef $(foreach corner,SS TT FF,$(VIEWS_DIR)/kdir_$(corner).lib)

views: $(VIEWS)

view_name = $(if $(filter %.lef,$(1)),abstract,$(patsubst kdir_%.lib,%,$(notdir $(1))))

$(VIEWS): $(FINAL_ODB) flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_DIR) $(FLOW_BUILD)/logs
	VIEWS_VIEW=$(call view_name,$@) VIEWS_DEF=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_RUN) flow/views.tcl > $(FLOW_BUILD)/logs/6_views_$(call view_name,$@).log 2>&1 \
	  || (rm -f $@; tail -20 $(FLOW_BUILD)/logs/6_views_$(call view_name,$@).log; exit 1)
	@test -s $@

# FIGURES
figures: $(FINAL_ODB)
	@mkdir -p $(FLOW_BUILD)/logs
	FIGURES_DEF=$(FINAL_DEF) openroad -exit -no_init scripts/layout_figures.tcl \
	  > $(FLOW_BUILD)/logs/6_figures.log 2>&1; status=$$?; grep -E "^(figure|outside|Error)" $(FLOW_BUILD)/logs/6_figures.log; exit $$status
