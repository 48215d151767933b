# Simulator command of the unit testbenches, sourced by their run scripts in tests/
# unit_sim FILE_LIST TOP [OPTION|+PLUSARG]... compiles and runs one bench in four states,
# within UNIT_SIM_TIMEOUT seconds.

POPPY=${POPPY:-poppy}
UNIT_SIM_SEED=${UNIT_SIM_SEED:-1}
UNIT_SIM_CACHE=${UNIT_SIM_CACHE:-}
UNIT_SIM_TIMEOUT=${UNIT_SIM_TIMEOUT:-600}

# Lines of a $error, $fatal, failed assertion or compile error, for grep
UNIT_SIM_ERRORS='^\(ERROR\|FATAL\): \|: error: '

unit_sim_ready() {
  command -v "$POPPY" > /dev/null || { echo "unit_sim: $POPPY is not installed" >&2; return 1; }
}

unit_sim() {
  local files=$1 top=$2 cache=""
  shift 2
  if [ -n "$UNIT_SIM_CACHE" ]; then
    cache="--cache $UNIT_SIM_CACHE"
  fi
  # shellcheck disable=SC2086
  timeout "$UNIT_SIM_TIMEOUT" $POPPY sim -f "$files" --top "$top" --seed "$UNIT_SIM_SEED" \
    --threads 1 --build-threads 2 --timescale 1ns/1ps $cache "$@"
}
