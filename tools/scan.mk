# Scan shift simulation of the routed netlist with Poppy, four-state, with
# the kit's cell models and no timing. signoff/checks/scan_shift.tcl writes
# the testbench and the models into SCAN_DIR.

POPPY ?= poppy
SCAN_SIM_CMD = $(POPPY) sim --top scan_shift_tb --seed 1 --threads 1 --build-threads $(THREADS) \
  --timescale 1ns/1ps -nospecify
