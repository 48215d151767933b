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

# Equivalence of the last netlist with the RTL. The reference is the RTL
# without scan_out; the job file is tools/equiv.yaml with the libraries
# filled in, run in the real folder with its inputs one folder below.
EQUIV_LIBS = $(shell cat $(CELLS_DIR)/libs_ss.txt) $(MACRO_LIBS)
EQUIV_REF_CMD = $(GATESYN) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
  --remove-port scan_out --ignore-assertions --threads $(THREADS)
EQUIV_CMD = $(EQCHECK) --config job.yaml

define EQUIV_RUN
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(EQUIV_REF_CMD) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
tclsh flow/drop_port.tcl $(1) scan_out > $(EQUIV_DIR)/in/netlist.v
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
sed "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
cd $$(readlink -f $(EQUIV_DIR)) && { $(EQUIV_CMD) > eqcheck.out 2>&1; status=$$?; \
  grep -i 'verdict' eqcheck.out || tail -8 eqcheck.out; exit $$status; }
endef
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]

# Excerpt of the last synthesis log, kept in tools/synth_log.txt
define SYNTH_LOG_EXCERPT
{ echo "# Excerpt of the synthesis log, written by make synth-log"; \
  grep -E '^(Note|Warning): \[(FLOW-04[0-7]|PROOF-001|MAP-008)\]' $(SYNTH_DIR)/synth.log; \
  grep -v '^#' $(SYNTH_DIR)/results.txt; cat $(SYNTH_DIR)/cell_count.txt; } > tools/synth_log.txt
endef

# Every command that the build, sign-off and CI call
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) openroad sta klayout verilator tclsh signoff

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done; echo "tools-check: $(words $(TOOL_COMMANDS)) commands installed"

# Proofs that a mutant left alive by the sign-off changes no output. Each
# patch in tests/cases/mutants makes one mutant in a copy of the RTL, which
# is proved against the synthesized netlist of the RTL as written.
MUTANT_PATCHES = $(sort $(wildcard tests/cases/mutants/*.patch))
MUTANT_DIR ?= $(BUILD)/mutants

.PHONY: mutant-proofs
mutant-proofs: $(SYNTH_NETLIST)
	@test -n "$(MUTANT_PATCHES)" || { echo "mutant-proofs: no patches"; exit 1; }
	@status=0; for patch in $(MUTANT_PATCHES); do \
	  GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQUIV_LIBS="$(EQUIV_LIBS)" DESIGN_TOP=$(DESIGN_TOP) \
	    SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	    sh tools/mutant_proof.sh $$patch $(MUTANT_DIR)/$$(basename $$patch .patch) || status=1; \
	done; exit $$status
