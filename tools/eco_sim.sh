# Simulator command of the ECO testbench, sourced by tests/eco_bench.sh.
# eco_sim FILE_LIST TOP rtl|gate runs a file list from X in four states.

POPPY=${POPPY:-poppy}
ECO_SIM_SEED=${ECO_SIM_SEED:-1}

eco_sim() {
  local timing=""
  if [ "$3" = gate ]; then
    timing=-nospecify
  fi
  $POPPY sim -f "$1" --top "$2" --seed "$ECO_SIM_SEED" --threads 1 --build-threads 4 \
    --timescale 1ns/1ps $timing
}
