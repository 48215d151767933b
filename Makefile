# csidma: cell list, synthesis, layout, checks and sign-off

DESIGN_TOP := csidma
THREADS ?= 8
BUILD ?= build/flow

CELLS_DIR = $(BUILD)/cells
SYNTH_DIR = $(BUILD)/synth
LAYOUT_DIR = $(BUILD)/layout
EQUIV_DIR = $(BUILD)/equiv
SIGNOFF_CONFIG = signoff/csidma.toml

PLATFORM = $(FLOW_HOME)/platforms/asap7
MACROS = fakeregfile_128x64 fakeram7_128x64 fakeregfile_32x46
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
RTL_FILES = $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

include tools/tools.mk
-include tools/sim.mk
include tools/scan.mk

# Read by the layout scripts
export DESIGN_TOP CELLS_DIR SYNTH_DIR LAYOUT_DIR SYNTH_NETLIST FUNC_SDC SHIFT_SDC MACROS

.PHONY: bumps synth-log all cells synth floorplan place cts groute route eco finish gds views signoff early bench \
  model equiv check-floorplan test-check-floorplan test-own-checks picture test-cells test-flow-guards ci-flow ci clean

all: gds

# A recipe that fails leaves no target behind
.DELETE_ON_ERROR:

# Approved cells
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt: flow/cell_list.tcl
	tclsh flow/cell_list.tcl $(CELLS_DIR)

test-cells:
	bash tests/cell_list.sh

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/cell_count.tcl $(CELLS_DIR)/approved.txt
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	tclsh flow/cell_list.tcl -check $@ $(CELLS_DIR) > $(SYNTH_DIR)/cell_check.txt || { cat $(SYNTH_DIR)/cell_check.txt; exit 1; }
	tclsh flow/cell_count.tcl $@ > $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt

synth-log: $(SYNTH_NETLIST)
	$(SYNTH_LOG_EXCERPT)

# Layout, one script and one database a stage
define stage
$(LAYOUT_DIR)/$(1).odb: $(2) flow/$(1).tcl flow/settings.tcl flow/load.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(LAYOUT_DIR)
	$(PNR_CMD) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(1).log; exit 1; }
	grep -h '^flow:' $(LAYOUT_DIR)/$(1).log || true
endef

$(eval $(call stage,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC)))
$(eval $(call stage,grid,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call stage,scan_swap,$(LAYOUT_DIR)/grid.odb))
$(eval $(call stage,global_place,$(LAYOUT_DIR)/scan_swap.odb))
$(eval $(call stage,scan_stitch,$(LAYOUT_DIR)/global_place.odb))
$(eval $(call stage,spares,$(LAYOUT_DIR)/scan_stitch.odb))
$(eval $(call stage,place,$(LAYOUT_DIR)/spares.odb))
$(eval $(call stage,cts,$(LAYOUT_DIR)/place.odb))
$(eval $(call stage,groute,$(LAYOUT_DIR)/cts.odb))
$(eval $(call stage,decap,$(LAYOUT_DIR)/groute.odb))
$(eval $(call stage,route,$(LAYOUT_DIR)/decap.odb))
$(eval $(call stage,eco,$(LAYOUT_DIR)/route.odb))
$(eval $(call stage,fill,$(LAYOUT_DIR)/eco.odb))
$(eval $(call stage,final,$(LAYOUT_DIR)/fill.odb))

floorplan: $(LAYOUT_DIR)/grid.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
groute: $(LAYOUT_DIR)/groute.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

# GDS: the final DEF with the cells' and macros' layouts, merged by KLayout.
# The platform ships no layout for the fakeregfile macros; their cells may
# stay empty, and sign-off treats them as black boxes.
GDS_ALLOW_EMPTY = fake.*
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	klayout -zz -rd in_def=$(LAYOUT_DIR)/final.def -rd out_gds=$@ -rd top=$(DESIGN_TOP) \
	  -rd platform=$(PLATFORM) -rd macros="$(MACROS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	grep -h '^gds:' $(LAYOUT_DIR)/gds.log

# Hand-off views: the abstract, a timing model for each corner in the
# functional mode, the scan chains, the spare cells, and the layout, routed netlist, parasitics
# and constraints under plain names. Each corner's model is written in a
# session of its own.
VIEWS_DIR = $(BUILD)/views
VIEW_COPIES = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .v .spef _func.sdc _shift.sdc)
views: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib $(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib \
  $(VIEWS_DIR)/$(DESIGN_TOP)_scan.txt $(VIEWS_DIR)/$(DESIGN_TOP)_spares.txt $(VIEW_COPIES)

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(LAYOUT_DIR)/final.odb flow/views.tcl flow/load.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) $(PNR_CMD) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	grep -h '^flow:' $(VIEWS_DIR)/abstract.log

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(LAYOUT_DIR)/final.odb flow/views.tcl flow/load.tcl flow/settings.tcl $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	VIEW=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR_CMD) flow/views.tcl > $(VIEWS_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/model_$*.log; exit 1; }
	grep -h '^flow:' $(VIEWS_DIR)/model_$*.log

$(VIEWS_DIR)/$(DESIGN_TOP)_scan.txt: $(LAYOUT_DIR)/final.odb flow/scan_chains.tcl flow/load.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) $(PNR_CMD) flow/scan_chains.tcl > $(VIEWS_DIR)/scan_chains.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/scan_chains.log; exit 1; }
	grep -h '^flow:' $(VIEWS_DIR)/scan_chains.log | tail -1

$(VIEWS_DIR)/$(DESIGN_TOP)_spares.txt: $(LAYOUT_DIR)/final.odb flow/spare_list.tcl flow/load.tcl flow/settings.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) $(PNR_CMD) flow/spare_list.tcl > $(VIEWS_DIR)/spare_list.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/spare_list.log; exit 1; }
	grep -h '^flow:' $(VIEWS_DIR)/spare_list.log | tail -1

$(VIEW_COPIES): $(VIEWS_DIR)/$(DESIGN_TOP)%: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final$* $@

# Chip-level timing of the two models that make views wrote, with the
# AXI4-Lite constraints of the integration notes, one run a corner. A run
# that stops before its summary fails.
CHIP_SDC ?= constraints/chip_axil.sdc
CHIP_TIMING_DIR ?= $(BUILD)/chip_timing
.PHONY: chip-timing
chip-timing:
	@mkdir -p $(CHIP_TIMING_DIR); status=0; for corner in ss ff; do \
	  log=$(CHIP_TIMING_DIR)/$$corner.log; \
	  CHIP_CORNER=$$corner CHIP_MODEL=$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib CHIP_SDC=$(CHIP_SDC) CELLS_DIR=$(CELLS_DIR) \
	    timeout 900 sta -no_init -no_splash -exit scripts/chip_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |^chip_timing: ' $$log; \
	  grep -qE '^chip_timing: [0-9]+ passed' $$log || { echo "FAIL chip/$$corner/ran see $$log"; status=1; }; \
	done; exit $$status

# Decap capacitance: each decap cell of the kit simulated from its extracted
# netlist (the kit's Liberty and LEF give no capacitance), times the count
# that the decap stage placed
.PHONY: decap-report
decap-report: $(LAYOUT_DIR)/decap.odb scripts/decap_capacitance.sh
	bash scripts/decap_capacitance.sh -w $(BUILD)/decap_cells $(BUILD)/decap_cells.txt > $(BUILD)/decap_cells.log 2>&1 \
	  || { tail -5 $(BUILD)/decap_cells.log; exit 1; }
	awk 'NR == FNR { if ($$2 == "tt" || $$2 == "ss") value[$$1, $$2] = $$5; next } \
	  /^#/ { next } { if (!(($$1, "tt") in value)) { print "decap: no capacitance for " $$1; failed = 1; exit 1 } \
	  count += $$2; tt += $$2 * value[$$1, "tt"]; ss += $$2 * value[$$1, "ss"] } \
	  END { if (!failed) printf "decap: %d cells, %.1f fF at TT (0.70 V, 25 C), %.1f fF at SS (0.63 V, 100 C)\n", count, tt, ss }' \
	  $(BUILD)/decap_cells.txt $(LAYOUT_DIR)/decap.txt | tee $(LAYOUT_DIR)/decap_capacitance.txt
	grep -q '^decap: [0-9]* cells' $(LAYOUT_DIR)/decap_capacitance.txt

# Metal-only change on the routed database of the release, rehearsed with
# the RTL and bench patches kept in tests/cases/eco. A real change gives its
# RTL and bench patches in eco/ as ECO_PATCH and ECO_BENCH_PATCH. The patched RTL is
# synthesized in a folder of its own, the patch is worked out against the
# routed netlist, and the change is made from spare cells, chosen all at once
# (flow/eco_place.py), with its own sign-off configuration. Slew is repaired
# to 25 ps under the flow's aim of 290 ps, because sign-off's extraction
# read some long spare wires of release 1.3 higher than the flow's.
ECO_PATCH ?= tests/cases/eco/irq_bad_completion.patch
ECO_BENCH_PATCH ?= tests/cases/eco/irq_bad_completion_tb.patch
ECO_DIR ?= $(BUILD)/eco_metal
ECO_CONFIG = signoff/csidma_eco.toml
ECO_SLEW_AIM = 265
.PHONY: eco-metal eco-views eco-signoff eco-bench eco-hold-test eco-setup-test eco-spares

eco-metal: $(ECO_DIR)/layout/final.gds

$(ECO_DIR)/applied: $(RTL_FILES) $(wildcard rtl/macros/*.v) $(wildcard tb/*) $(ECO_PATCH) $(ECO_BENCH_PATCH)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && mkdir -p $(ECO_DIR) && cp -r rtl tb $(ECO_DIR)/
	cd $(ECO_DIR) && for change in $(abspath $(ECO_PATCH) $(ECO_BENCH_PATCH)); do \
	  patch -p1 --quiet --no-backup-if-mismatch < $$change || exit 1; done
	touch $@

$(ECO_DIR)/synth/$(DESIGN_TOP).v: SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_DIR)/synth/$(DESIGN_TOP).v: RTL_FILES = $(sort $(wildcard $(ECO_DIR)/rtl/*.v))
$(ECO_DIR)/synth/$(DESIGN_TOP).v: $(ECO_DIR)/applied $(FUNC_SDC) tools/synth.tcl $(CELLS_DIR)/approved.txt
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	tclsh flow/cell_list.tcl -check $@ $(CELLS_DIR) > $(SYNTH_DIR)/cell_check.txt || { cat $(SYNTH_DIR)/cell_check.txt; exit 1; }

$(ECO_DIR)/design.json: design.json $(ECO_DIR)/applied
	sed -e 's#"rtl/#"$(ECO_DIR)/rtl/#g' -e 's#"tb/#"$(ECO_DIR)/tb/#g' -e 's#"tb"#"$(ECO_DIR)/tb"#g' design.json > $@

# Setup slack of a release's cell inputs, so that the patch mends its
# logic off the long paths where it can
%/pin_slack.txt: %/final.odb flow/pin_slack.tcl flow/load.tcl
	LAYOUT_DIR=$* PIN_SLACK_FILE=$@ $(PNR_CMD) flow/pin_slack.tcl > $*/pin_slack.log 2>&1 \
	  || { tail -20 $*/pin_slack.log; exit 1; }
	grep -h '^flow:' $*/pin_slack.log

# The patch's logic is mapped onto the spare kinds by tools/eco_map.sh
$(ECO_DIR)/patch.txt: $(ECO_DIR)/synth/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).v $(LAYOUT_DIR)/pin_slack.txt \
  flow/eco_patch.py tools/eco_map.sh
	python3 flow/eco_patch.py --routed $(VIEWS_DIR)/$(DESIGN_TOP).v --patched $(ECO_DIR)/synth/$(DESIGN_TOP).v \
	  --slack $(LAYOUT_DIR)/pin_slack.txt \
	  --liberty-list $(CELLS_DIR)/libs_ss.txt $(addprefix --liberty ,$(MACRO_LIBS)) --out $@ --work $(ECO_DIR)/map \
	  > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	grep -v '^#' $@ | awk '{ print $$1, $$3 }' | sort | uniq -c

# The layout step, with its hold, setup and slew repair; ECO_LAYOUT_DIR and
# ECO_MARGINS let the repair tests run it again beside the change
define eco_layout
rm -rf $(2) && mkdir -p $(2)
cp $(LAYOUT_DIR)/final.odb $(2)/start.odb
cp $(LAYOUT_DIR)/final.spef $(2)/start.spef
LAYOUT_DIR=$(2) ECO_PATCH_FILE=$(1) ECO_SLEW_REPAIR=1 ECO_SPARE_PLACER=anneal ECO_SLEW_AIM=$(ECO_SLEW_AIM) \
  ECO_SPARE_FILE=$(VIEWS_DIR)/$(DESIGN_TOP)_spares.txt $(3) $(PNR_CMD) flow/eco_metal.tcl \
  > $(2)/eco_metal.log 2>&1 || { tail -40 $(2)/eco_metal.log; exit 1; }
endef

$(ECO_DIR)/layout/final.odb: $(ECO_DIR)/patch.txt $(LAYOUT_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN_TOP)_spares.txt \
  flow/eco_metal.tcl flow/eco_place.py flow/load.tcl flow/settings.tcl
	$(call eco_layout,$(ECO_DIR)/patch.txt,$(ECO_DIR)/layout,)
	grep -h '^flow:' $(ECO_DIR)/layout/eco_metal.log

$(ECO_DIR)/layout/final.gds: $(ECO_DIR)/layout/final.odb flow/gds.py
	klayout -zz -rd in_def=$(ECO_DIR)/layout/final.def -rd out_gds=$@ -rd top=$(DESIGN_TOP) \
	  -rd platform=$(PLATFORM) -rd macros="$(MACROS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/gds.py > $(ECO_DIR)/layout/gds.log 2>&1 || { tail -20 $(ECO_DIR)/layout/gds.log; exit 1; }
	grep -h '^gds:' $(ECO_DIR)/layout/gds.log

# Hand-off views of the changed database, the spare cell list among them
eco-views: $(ECO_DIR)/layout/final.gds
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO_DIR)/layout VIEWS_DIR=$(ECO_DIR)/views \
	  -o $(ECO_DIR)/layout/final.odb -o $(ECO_DIR)/layout/final.gds

# Spares that the change took, by group, and what is left
eco-spares: eco-views
	python3 flow/spare_usage.py $(VIEWS_DIR)/$(DESIGN_TOP)_spares.txt $(ECO_DIR)/views/$(DESIGN_TOP)_spares.txt

# The stage's hold repair seen to act: the layout step again with a hold
# margin 10 ps above the worst hold slack of the rehearsal's new flop
# inputs, so that every layout needs the repair. A spare buffer adds about
# 11 ps. A fixed margin held for one layout only: the new flops started
# at -4.7 ps on 3.1, -12.1 ps on b7fef57 and 37.4 ps on 0e79ccb.
eco-hold-test: $(ECO_DIR)/patch.txt $(LAYOUT_DIR)/final.odb flow/eco_metal.tcl
	$(call eco_layout,$(ECO_DIR)/patch.txt,$(ECO_DIR)/hold_test,ECO_HOLD_MARGIN_ABOVE=10)
	grep -h '^flow: hold\|spares reconnected' $(ECO_DIR)/hold_test/eco_metal.log
	grep -q '^flow: hold repair done after [1-9][0-9]* rounds, 0 new flop inputs' $(ECO_DIR)/hold_test/eco_metal.log

# The stage's setup repair seen to act: the layout step again with a setup
# margin of 600 ps, which both paths through the change's spares miss at SS
# (453.6 and 538.0 ps of slack on release 3.1, run record Release 3.1)
eco-setup-test: $(ECO_DIR)/patch.txt $(LAYOUT_DIR)/final.odb flow/eco_metal.tcl
	$(call eco_layout,$(ECO_DIR)/patch.txt,$(ECO_DIR)/setup_test,ECO_SETUP_MARGIN=600)
	grep -h '^flow: setup\|spares reconnected' $(ECO_DIR)/setup_test/eco_metal.log
	grep -q '^flow: setup round 1 puts [1-9][0-9]* spare buffers' $(ECO_DIR)/setup_test/eco_metal.log

# The change's sign-off, with every check and limit of the release's.
# SIGNOFF_RECORD=1 and SIGNOFF_RELEASE=1 act as in make signoff.
eco-signoff: $(ECO_DIR)/layout/final.gds $(ECO_DIR)/design.json eco-views
	signoff run $(ECO_CONFIG) -j $(THREADS) $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release) \
	  --out $(ECO_DIR)/signoff

# The rehearsal seen at the ports, on the patched RTL and on the changed
# netlist, where it must pass, and on the release's netlist, where it must fail
eco-bench: $(ECO_DIR)/layout/final.odb
	ECO_BENCH_WORK=$(ECO_DIR)/bench_rtl bash tests/eco_bench.sh rtl $(ECO_DIR)/rtl
	ECO_BENCH_WORK=$(ECO_DIR)/bench_netlist bash tests/eco_bench.sh gate $(ECO_DIR)/layout/final.v
	! ECO_BENCH_WORK=$(ECO_DIR)/bench_release bash tests/eco_bench.sh gate $(LAYOUT_DIR)/final.v

# Release 1.3 built from its commit in a work tree of its own, and release
# 2.0's ports, pins, pin order and outline compared with its final DEF
RELEASE_1_3 = c0cf318
FROZEN_DIR = $(BUILD)/frozen_1_3
.PHONY: frozen-1-3
frozen-1-3: $(LAYOUT_DIR)/final.gds
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)
	git worktree prune
	git worktree add --detach $(FROZEN_DIR)/tree $(RELEASE_1_3) > $(FROZEN_DIR)/worktree.log 2>&1
	$(MAKE) --no-print-directory -C $(FROZEN_DIR)/tree BUILD=$(abspath $(FROZEN_DIR))/build THREADS=$(THREADS) r13-metal \
	  > $(FROZEN_DIR)/build_1_3.log 2>&1 || { tail -20 $(FROZEN_DIR)/build_1_3.log; exit 1; }
	signoff run signoff/csidma_frozen_1_3.toml -D build=$(FROZEN_DIR)/build -j $(THREADS) --only frozen \
	  --out $(FROZEN_DIR)/signoff | tee $(FROZEN_DIR)/signoff.log
	git worktree remove --force $(FROZEN_DIR)/tree

# The bench's named cases, each run alone at each seed
CASE_SEEDS ?= 1 2 3
.PHONY: cases
cases:
	BENCH_CASES_WORK=$(BUILD)/cases BENCH_CASES_SEEDS="$(CASE_SEEDS)" bash tests/bench_cases.sh rtl tb

# Surviving mutants proved on cones of the RTL (outside make signoff)
.PHONY: mutant-cones
mutant-cones:
	MUTANT_CONES_WORK=$(BUILD)/mutant_cones bash tests/mutant_cones.sh

# Floorplan and scan targets on the placed design
# An item listed in signoff/pending stays open there, as in make signoff.
check-floorplan: $(LAYOUT_DIR)/place.odb
	$(PNR_CMD) flow/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed, ' $(LAYOUT_DIR)/check_floorplan.log; \
	  [ $$status -eq 0 ] || bash scripts/pending_judge.sh $(LAYOUT_DIR)/check_floorplan.log floorplan/ \
	    '^check_floorplan: [0-9]+ passed, [0-9]+ failed'

test-check-floorplan: $(LAYOUT_DIR)/place.odb
	PNR_CMD="$(PNR_CMD)" bash tests/check_floorplan.sh

# The flow's own stops, each seen to act once
test-flow-guards: $(LAYOUT_DIR)/grid.odb
	PNR_CMD="$(PNR_CMD)" bash tests/flow_guards.sh

# Placed netlist against the RTL
equiv: $(LAYOUT_DIR)/place.odb
	$(call EQUIV_RUN,$(LAYOUT_DIR)/place.v)

# Sign-off
early: $(LAYOUT_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(LAYOUT_DIR)/place.def --out $(BUILD)/signoff_early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

# Layout picture of the final DEF for runs/, cells coloured by unit, drawn by KLayout
picture: $(LAYOUT_DIR)/final.odb flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd in_def=$(LAYOUT_DIR)/final.def -rd out_png=runs/layout.png \
	  -rd platform=$(PLATFORM) -rd macros="$(MACROS)" -r flow/picture.py > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	grep -h '^picture:' $(LAYOUT_DIR)/picture.log

# The sign-off scripts, each seen to fail on a bad input
test-own-checks: $(LAYOUT_DIR)/final.gds views
	SCAN_SIM_CMD="$(SCAN_SIM_CMD)" bash tests/own_checks.sh

# From a clean checkout: the whole flow to GDS, the project's own checks
# and the sign-off command, judged against signoff/pending.
# SIGNOFF_RECORD=1 renews runs/signoff.csv, SIGNOFF_RELEASE=1 signs off a release.
signoff: $(LAYOUT_DIR)/final.gds views
	PNR_CMD="$(PNR_CMD)" SCAN_SIM_CMD="$(SCAN_SIM_CMD)" BUILD=$(BUILD) THREADS=$(THREADS) \
	  bash signoff/checks/run.sh

# Protocol models, whose own make include defines the target
include model/model.mk

# What CI runs of the flow: through placement, proof, early sign-off, floorplan check
ci-flow: test-cells test-flow-guards place equiv early check-floorplan test-check-floorplan

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)

# Sign-off's view of the sources, from the RTL folder and the bench
design.json: flow/design_json.tcl $(RTL_FILES) tb/csidma_tb.sv
	tclsh flow/design_json.tcl > $@.new && mv $@.new $@

# Supply feed points for sign-off, from the grid
bumps: $(LAYOUT_DIR)/grid.odb flow/bumps.tcl
	BUMPS_TOML=signoff/csidma.bumps.toml $(PNR_CMD) flow/bumps.tcl > $(LAYOUT_DIR)/bumps.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/bumps.log; exit 1; }
	grep -h '^flow:' $(LAYOUT_DIR)/bumps.log
