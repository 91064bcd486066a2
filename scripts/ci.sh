#!/bin/bash
# Landing checks

# Each step runs on, whatever the ones before it gave, so that one landing
# shows every fault. A step that can't run fails.
set -u
THREADS=${THREADS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/summary.txt
passed=0
failed=0
skipped=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    echo "ci: $name ..."
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -12 "$log" | cut -c1-200 | sed "s/^/    /"
    fi
}

# The 1 GHz grade's steps, run beside the others in a shell of their own,
# which writes its counts to a file at the end
grade_steps() {
    step synthesis-1ghz make GRADE=1ghz THREADS="$THREADS" synth
    step early-tss_partition_1ghz signoff run signoff/tss_partition_1ghz.toml -j "$THREADS" \
        --early build/1ghz/tss_partition/place/3_global_place.def --out build/ci/signoff/tss_partition_1ghz.early
    step early-riesa_tss_1ghz signoff run signoff/riesa_tss_1ghz.toml -j "$THREADS" \
        --early build/1ghz/riesa_tss/synth/riesa_tss.v --out build/ci/signoff/riesa_tss_1ghz.early
    step floorplan-targets-tss_partition_1ghz make GRADE=1ghz THREADS="$THREADS" check-floorplan-tss_partition
    step revision2-bench-1ghz make GRADE=1ghz THREADS="$THREADS" bench-eco1
    echo "$passed $failed ${failures[*]}" > "$log_dir/grade_counts.txt"
}
grade_steps > "$log_dir/grade.out" 2>&1 &
grade_job=$!

# Run the bench and coverage checks of one level
function_checks() {
    local level=$1
    signoff run "signoff/$level.toml" -j "$THREADS" --only lock,design,bench,coverage \
        --out "build/ci/signoff/$level.function"
}

# Draw the mutants of one level
mutant_checks() {
    local level=$1
    signoff run "signoff/$level.toml" -j "$THREADS" --only mutants --out "build/ci/signoff/$level.mutants"
}

# Tell whether a level's bench passed in this landing
bench_passed() {
    python3 -c "import json, sys; sys.exit(json.load(open('$1'))['checks']['bench']['status'] != 'pass')" 2>/dev/null
}

step synthesis make THREADS="$THREADS" synth
step function-tss_partition function_checks tss_partition
step function-riesa_tss function_checks riesa_tss
for level in tss_partition riesa_tss; do
    if bench_passed "build/ci/signoff/$level.function/report.json"; then
        step "mutants-$level" mutant_checks "$level"
    else
        skipped=$((skipped + 1))
        echo "ci: mutants-$level skipped, since the bench does not pass at $level"
    fi
done
step global-place-tss_partition make THREADS="$THREADS" build/tss_partition/place/3_global_place.odb
step placed-checks-tss_partition make THREADS="$THREADS" check-placed-tss_partition
step placed-checks-mutants-tss_partition make THREADS="$THREADS" check-placed-mutants-tss_partition
step equivalence-tss_partition make THREADS="$THREADS" equiv-tss_partition
step early-tss_partition signoff run signoff/tss_partition.toml -j "$THREADS" \
    --early build/tss_partition/place/3_global_place.def --out build/ci/signoff/tss_partition.early
step early-riesa_tss signoff run signoff/riesa_tss.toml -j "$THREADS" \
    --early build/riesa_tss/synth/riesa_tss.v --out build/ci/signoff/riesa_tss.early
step floorplan-targets-tss_partition make THREADS="$THREADS" check-floorplan-tss_partition
step floorplan-targets-mutants-tss_partition make THREADS="$THREADS" check-floorplan-mutants-tss_partition

# Revision 2's patch, on its own bench, and its configurations
step revision2-configs make check-eco1-configs
step revision2-bench make THREADS="$THREADS" bench-eco1
step revision2-bench-on-revision1 make THREADS="$THREADS" bench-eco1-rev1
step revision2-mutants make THREADS="$THREADS" eco1-mutants

# The compact derivative's configurations, and its partition's floorplan:
# the width derived at the fixed height, the check at the compact's 66%
step compact-configs make check-compact-configs
step compact-floorplan-tss_partition make GRADE=compact THREADS="$THREADS" check-floorplan-tss_partition

# Join the grade's counts
wait $grade_job
cat "$log_dir/grade.out"
if read -r grade_passed grade_failed grade_failures < "$log_dir/grade_counts.txt"; then
    passed=$((passed + grade_passed))
    failed=$((failed + grade_failed))
    [ -n "$grade_failures" ] && failures+=($grade_failures)
else
    failed=$((failed + 1))
    failures+=("grade-steps")
    echo "ci: the 1 GHz grade's steps left no counts"
fi

# Summarize
if [ $failed -gt 0 ]; then
    echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $skipped skipped" | tee "$log_dir/summary.txt"
[ $failed -eq 0 ]
