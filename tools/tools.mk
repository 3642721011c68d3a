# commands of the team's tools; the rest of the project names only these variables

THREADS ?= 4

SYNTHESIS = gatesyn
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# synthesis of one level: $(SYNTHESIZE) LEVEL OUTPUT_FOLDER
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl

# a patch netlist from the spare clusters' cell kinds alone: $(SYNTHESIZE_PATCH) SOURCE TOP OUTPUT_FOLDER
SYNTHESIZE_PATCH = $(SYNTHESIS) tools/synth_patch.tcl

# a netlist against the RTL in functional mode: $(PROVE) LEVEL NETLIST FOLDER
PROVE = SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" THREADS=$(THREADS) tools/equiv/prove.sh

# whether a proof ended on a difference at POINT: $(PROOF_FAILED_AT) FOLDER POINT
PROOF_FAILED_AT = python3 tools/equiv/failed_at.py
