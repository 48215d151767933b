# Four-state reset simulation of the top with Poppy. Include from the
# Makefile, or run alone: make -f tools/sim.mk sim-reset sim-reset-bad

POPPY ?= poppy
SIM_BUILD ?= build/top/sim
SIM_SEED ?= 1
SIM_FLAGS = --top reset_x_tb --seed $(SIM_SEED) --threads 1 --build-threads 2 --timescale 1ns/1ps
SIM_RTL = $(wildcard rtl/*.v) $(wildcard rtl/macros/*.v)
SIM_CELLS = $(shell grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[RL]\b' rtl/*.v | sort -u)
SIM_BAD_CASES = $(wildcard tests/cases/*.patch)

.PHONY: sim-reset sim-reset-bad

$(SIM_BUILD)/kit_cells.v: scripts/kit_cells.tcl $(SIM_RTL)
	tclsh scripts/kit_cells.tcl $@ $(SIM_CELLS)

sim-reset: $(SIM_BUILD)/kit_cells.v
	$(POPPY) sim $(SIM_FLAGS) tests/reset_x_tb.sv $(SIM_RTL) $(SIM_BUILD)/kit_cells.v > $(SIM_BUILD)/reset_x.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/reset_x.log; echo "sim-reset: FAIL"; exit 1; }
	grep -q '^reset_x: PASS' $(SIM_BUILD)/reset_x.log || { echo "sim-reset: no PASS line"; exit 1; }
	grep '^reset_x:' $(SIM_BUILD)/reset_x.log

# Each case is a patch that breaks a copy of the RTL. The bench must fail
# on it with an unknown, wrongly held or wrongly phased output, not on a
# build error.
sim-reset-bad: $(SIM_BUILD)/kit_cells.v
	test -n "$(SIM_BAD_CASES)" || { echo "sim-reset-bad: no cases"; exit 1; }
	for case in $(SIM_BAD_CASES); do \
	  name=$$(basename $$case .patch); \
	  copy=$(SIM_BUILD)/bad/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	  patch -s -p1 -d $$copy < $$case || { echo "sim-reset-bad: $$name does not apply"; exit 1; }; \
	  if $(POPPY) sim $(SIM_FLAGS) tests/reset_x_tb.sv $$copy/rtl/*.v $$copy/rtl/macros/*.v \
	      $(SIM_BUILD)/kit_cells.v > $$copy/reset_x.log 2>&1; then \
	    echo "sim-reset-bad: $$name passed, the bench missed it"; exit 1; \
	  fi; \
	  grep -q 'control output unknown\|not low in reset\|does not toggle\|ctl_clk did not rise\|ctl_phase did not mark' $$copy/reset_x.log \
	    || { tail -20 $$copy/reset_x.log; echo "sim-reset-bad: $$name failed for another reason"; exit 1; }; \
	  echo "sim-reset-bad: $$name caught"; \
	done
