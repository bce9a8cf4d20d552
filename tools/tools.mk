# Which tool runs each step of the flow. The rest of the build calls these
# variables only, so that a tool can be changed here alone.

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
SIMULATION_TOOL  := poppy
EQUIVALENCE_TOOL := eqcheck

# versions, part of every stage's content key
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1; $(EQUIVALENCE_TOOL) --version 2>&1 | head -1)

# synthesis
RUN_SYNTHESIS   = bash tools/synthesize.sh
SYNTHESIS_FILES = tools/synthesize.sh tools/synth.tcl tools/synchronizers.tcl

# Layout stages are OpenROAD Tcl scripts. The hooks hold what the stages need
# beyond OpenROAD's commands.
RUN_LAYOUT = $(LAYOUT_TOOL) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl

# equivalence of a layout netlist against the RTL
RUN_EQUIVALENCE   = python3 tools/equivalence.py
EQUIVALENCE_FILES = tools/equivalence.py
