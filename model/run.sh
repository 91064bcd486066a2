#!/usr/bin/env bash
# Ordering and window model checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
threads=4
limit=300
failures=0

mkdir -p "$out"

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur not found (apt package rumur)"
  exit 1
fi

# Build one verifier from a model file
build() {
  local name=$1 source=$2
  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$source" >"$out/$name.build.log" 2>&1; then
    echo "  rumur failed, see $out/$name.build.log"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$out/$name.build.log" 2>&1; then
    echo "  cc failed, see $out/$name.build.log"
    return 1
  fi
}

# Run one verifier under the time limit
check() {
  local name=$1 start status
  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  elapsed=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -dc '0-9')
  return $status
}

# Report the first error of a verifier log
first_error() {
  local log=$1
  if grep -q 'liveness property .* violated' "$log"; then
    grep -Eo 'liveness property "[^"]*" violated' "$log" | head -1
  else
    grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//'
  fi
}

# Check the design
run_model() {
  local model=$1
  echo "model $model: building"
  if ! build "$model" "$root/model/$model.m"; then
    echo "FAIL $model: build failed"
    failures=$((failures + 1))
    return
  fi
  echo "model $model: checking, limit ${limit} s, $threads threads"
  check "$model"
  local status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL $model: time-out after ${limit} s"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$model.log" || [ -z "$states" ]; then
    echo "FAIL $model: $(first_error "$out/$model.log") (exit $status, see $out/$model.log)"
    failures=$((failures + 1))
  else
    echo "PASS $model: $states states in ${elapsed} s"
  fi
}

# Check that a planted fault is caught by the expected check
run_fault() {
  local model=$1 number=$2 label=$3 expected=$4
  local name="$model-fault$number"
  sed "s/^  FAULT: 0;/  FAULT: $number;/" "$root/model/$model.m" >"$out/$name.m"
  if ! grep -q "^  FAULT: $number;" "$out/$name.m"; then
    echo "FAIL $name: could not set the fault constant"
    failures=$((failures + 1))
    return
  fi
  if ! build "$name" "$out/$name.m"; then
    echo "FAIL $name: build failed"
    failures=$((failures + 1))
    return
  fi
  check "$name"
  local status=$?
  local found
  found=$(first_error "$out/$name.log")
  if [ $status -eq 124 ]; then
    echo "FAIL $name ($label): time-out after ${limit} s"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] && [[ $found == *"$expected"* ]]; then
    echo "caught $name ($label): $found, after $states states"
  else
    echo "FAIL $name ($label): expected '$expected', got '${found:-no error}'"
    failures=$((failures + 1))
  fi
}

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(ordering window)
fi

for model in "${models[@]}"; do
  case $model in
    ordering)
      run_model ordering
      echo "model ordering: planted faults"
      run_fault ordering 1 "no SHADER_RESET_NEEDED guard" "unexpected response"
      run_fault ordering 2 "third tile opened" "tile:"
      run_fault ordering 3 "youngest quad dispatched first" "order:"
      run_fault ordering 4 "one staging row per partition" "data:"
      run_fault ordering 5 "drain waits for the top's pipeline" "liveness property"
      ;;
    window)
      run_model window
      echo "model window: planted faults"
      run_fault window 1 "split insert" "ownership:"
      run_fault window 2 "split insert with forwarding" "deadlock"
      run_fault window 3 "commit's busy clear wins" "ownership:"
      run_fault window 4 "insert write dropped on RAM conflict" "data:"
      run_fault window 5 "commit wakes the tail" "order:"
      ;;
    *)
      echo "FAIL unknown model $model"
      failures=$((failures + 1))
      ;;
  esac
done

# The scoreboard's retiring-tail term that the mutant draws leave alive, proved
# to change nothing that the window shows, and the proof seen to fail on a
# term that matters
if ! "$root/model/tail_retiring.sh"; then
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "MODEL FAIL: $failures failure(s)"
  exit 1
fi
echo "MODEL PASS"
