# Tool commands of the flow. Every line that names a tool, or holds its own
# options, is here; the Makefile and the flow scripts use these variables.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis
SYNTH_CMD = env DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) CELL_LIST_DIR=$(CELLS_DIR) \
  THREADS=$(THREADS) MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
  $(GATESYN) tools/synth.tcl

# Layout, on OpenROAD's Tcl
PNR_CMD = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence: the RTL as reference, scan outputs taken off
EQUIV_REF_CMD = $(GATESYN) ref --top $(DESIGN_TOP) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
  --remove-port scan_out --ignore-assertions --threads $(THREADS)
EQUIV_CMD = $(EQCHECK) --threads $(THREADS) --config
