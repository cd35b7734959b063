# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version)

# SYNTHESIS
# The script reads RTL_FILES, SYNTH_SDC, SYNTH_OUT and SYNTH_THREADS from the environment.
SYNTHESIZE = $(GATESYN) --run-record $(SYNTH_OUT)/synth.run.json tools/synth.tcl

# LAYOUT
# Each stage script reads RESULTS from the environment.
LAYOUT = $(LAYPNR) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# EQUIVALENCE
# Arguments: work folder, netlist, RTL file list, synthesis stages.
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) sh tools/equivalence.sh

# Arguments: work folder, golden netlist, candidate netlist.
EQUIVALENCE_NETLISTS = EQCHECK=$(EQCHECK) sh tools/equivalence_netlists.sh

# Arguments: work folder, golden RTL file list, candidate RTL file list. EQUIVALENCE_MODE
# is strict (registers paired by name) or reset (free registers after the reset).
EQUIVALENCE_RTL = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) sh tools/equivalence_rtl.sh
