# Simulator command of the top-level testbench, sourced by the case scripts in tests/ and tests/eco/
# bench_sim FILE_LIST PLUSARGS... compiles and runs csidma_tb once.

POPPY=${POPPY:-poppy}
BENCH_SIM_SEED=${BENCH_SIM_SEED:-1}

bench_sim() {
  local files=$1
  shift
  $POPPY sim -f "$files" --top csidma_tb --seed "$BENCH_SIM_SEED" --threads 1 --build-threads 4 \
    --timescale 1ns/1ps "$@"
}
