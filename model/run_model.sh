#!/bin/sh
# Usage: run_model.sh MODEL FAULT OUT_DIR THREADS TIMEOUT
# FAULT 0 must finish with no error; any other value must end in an error trace.
set -u
model=$1
fault=$2
out=$3
threads=$4
limit=$5

name=${model}_fault${fault}
source=model/${model}.m
mkdir -p "$out"

if ! grep -q '^  FAULT : 0;$' "$source"; then
  echo "MODEL FAIL $name: no FAULT constant in $source"
  exit 1
fi
sed "s/^  FAULT : 0;\$/  FAULT : $fault;/" "$source" > "$out/$name.m"

if ! rumur --threads "$threads" --deadlock-detection stuck "$out/$name.m" -o "$out/$name.c" > "$out/$name.gen.log" 2>&1; then
  echo "MODEL FAIL $name: rumur could not translate the model (see $out/$name.gen.log)"
  exit 1
fi
if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
  echo "MODEL FAIL $name: the verifier did not compile (see $out/$name.cc.log)"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep 'states, .* rules fired' "$out/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "MODEL FAIL $name: no verdict within $limit s"
  exit 1
fi
if [ "$fault" -eq 0 ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "MODEL PASS $name: $states ($seconds s wall)"
    exit 0
  fi
  echo "MODEL FAIL $name: exit $status (see $out/$name.log)"
  exit 1
fi
if [ "$status" -eq 1 ] && grep -q 'error(s) found' "$out/$name.log"; then
  reason=$(grep -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  echo "MODEL PASS $name fails as it must: $reason"
  exit 0
fi
echo "MODEL FAIL $name: the rejected choice was not caught (exit $status, see $out/$name.log)"
exit 1
