# SYNTHESIS AND LAYOUT TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit

# The synthesis log line with cell count, register count, area and the estimated clock miss.
SYNTH_SUMMARY = grep -h "FLOW-040"

# Tool versions enter the stage hashes, so a new release redoes the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) --version 2>&1)
