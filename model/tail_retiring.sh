#!/bin/sh
# Retiring-tail proof

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model/tail_retiring"
failures=0

# Write the scoreboard under a new name, with one term of one assignment stuck at 0
mutate() {
  task=$1 signal=$2 term=$3
  mkdir -p "$out/$task"
  sed -e 's/^module tss_scoreboard (/module tss_scoreboard_mutant (/' \
      -e "/assign $signal = /s/$term/1'b0/" \
      "$root/rtl/tss_scoreboard.sv" >"$out/$task/tss_scoreboard_mutant.sv"
  if cmp -s "$root/rtl/tss_scoreboard.sv" "$out/$task/tss_scoreboard_mutant.sv" ||
     ! grep -q "assign $signal = .*1'b0;" "$out/$task/tss_scoreboard_mutant.sv"; then
    echo "FAIL $task: no term $term in the assignment of $signal in rtl/tss_scoreboard.sv"
    return 1
  fi
  echo "proof $task: $(grep "assign $signal = " "$out/$task/tss_scoreboard_mutant.sv" | sed 's/^ *//')"
}

# Run one task and compare its verdict with the expected one
prove() {
  task=$1 expected=$2
  echo "proof $task: running, expecting $expected"
  start=$(date +%s)
  (cd "$root/model" && sby -f -d "$out/$task/sby" tail_retiring.sby "$task") >"$out/$task/sby.log" 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task/sby.log" | tail -1)
  elapsed=$(( $(date +%s) - start ))
  if [ "$verdict" = "$expected" ]; then
    echo "proof $task: $verdict in $elapsed s, as expected"
  else
    echo "FAIL $task: ${verdict:-no verdict} in $elapsed s, expected $expected (see $out/$task/sby.log)"
    failures=$((failures + 1))
  fi
}

# Prove the surviving mutant equal: tail_retiring stuck at 0 in link_valid
mutate equivalent link_valid tail_retiring && prove equivalent PASS || failures=$((failures + 1))

# See the proof fail with tail_retiring stuck at 0 in insert_ready, which matters
mutate bad insert_ready tail_retiring && prove bad FAIL || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "PROOF FAIL: $failures failure(s)"
  exit 1
fi
echo "PROOF PASS"
