# Murphi models of the descriptor engine, run outside CI

MODEL_DIR ?= build/desc/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

# FAULT 0 is the design; each other value is a rejected choice that must fail
MODEL_RUNS := \
  desc_fetch:0 desc_fetch:1 desc_fetch:2 desc_fetch:3 desc_fetch:4 \
  desc_pipeline:0 desc_pipeline:1 desc_pipeline:2 desc_pipeline:3 desc_pipeline:4 \
  desc_pipeline:5 desc_pipeline:6

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "MODEL FAIL: rumur is not installed"; exit 1; }
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  model/run_model.sh $${run%%:*} $${run##*:} $(MODEL_DIR) $(MODEL_THREADS) $(MODEL_TIMEOUT) || failed=1; \
	done; \
	test $$failed -eq 0
