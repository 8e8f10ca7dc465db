#!/usr/bin/env bash
# Continuous-integration checks; every step runs, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

RESULTS=build/ci/results
rm -rf "$RESULTS"
mkdir -p "$RESULTS"

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    touch "$RESULTS/$name.started"
    if "$@" >"$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$RESULTS/$name.pass"
    else
        {
            echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
            tail -n 30 "$log" | sed 's/^/    /'
        } | tee "$RESULTS/$name.fail"
    fi
}

# The lane that is waited for sets its marker whatever its steps gave, so no lane waits for ever. After a failure
# there, the waiting lane's steps fail for want of their inputs.
wait_for() {
    while [ ! -e "$RESULTS/$1.ready" ]; do
        sleep 5
    done
}

# LANES
# Lanes share no build folder while they run side by side. The short outline's and the register-file derivative's
# tops read the strip partition's views and check its stages, so they start once the strip lane has built its own
# top, and run one after the other.

function_lane() {
    step function_part signoff run signoff/dtc_part.toml --only lock,design,bench,coverage,mutants --out build/ci/function_part
    # Benches only; the revision's coverage and mutants take about nine more minutes and run under make eco-function.
    step bench_eco make eco-bench
    step bench_limit80 make limit80-bench
}

# The top's function checks and AXI4-Lite read bench, the register-file derivative's queue memory and the locked
# benches on its RTL.
function_top_lane() {
    step function_top signoff run signoff/dtc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top
    step axi_read make check-axi-read
    step axi_read_fails make check-axi-read-fails
    step queue_ram make check-queue-ram
    step queue_ram_mutants make check-queue-ram-mutants
    step queue_ram_equiv make check-queue-ram-equiv
    step queue_ram_equiv_fails make check-queue-ram-equiv-fails
    step bench_rf64 signoff run signoff/dtc_top_rf64.toml --only lock,design,bench --out build/ci/bench_rf64
}

strip_lane() {
    step entry_checks_part make dtc_part-check_global_place
    step equivalence_part make dtc_part-equiv_global
    step floorplan_part make check-floorplan
    step partition_views make dtc_part-views
    step floorplan_top make check-floorplan-top
    touch "$RESULTS/strip.ready"
    step early_part signoff run signoff/dtc_part.toml --early build/dtc_part/place.def --out build/ci/early_part
    step early_top signoff run signoff/dtc_top.toml --early build/dtc_top/place.def --out build/ci/early_top
}

# The 1,000 MHz grade's constraints through the partition's placement, its entry checks and early sign-off. The
# grade's top, its routing and its truncation revision run under make signoff.
g1000_lane() {
    step entry_checks_part_g1000 make GRADE=g1000 dtc_part-check_global_place
    step floorplan_part_g1000 make GRADE=g1000 check-floorplan
    step early_part_g1000 signoff run signoff/dtc_part_g1000.toml --early build/g1000/dtc_part/place.def --out build/ci/early_part_g1000
}

# The short outline's levels and the register-file derivative's top through placement, their entry and floorplan
# checks, the outline checks' -fails twins and early sign-off. Their routing, full sign-off, truncation revisions and
# hand-off run under make signoff and make handoff.
derivative_lane() {
    step entry_checks_part_short make OUTLINE=short dtc_part-check_global_place
    step floorplan_part_short make OUTLINE=short check-floorplan
    step partition_views_short make OUTLINE=short dtc_part-views
    wait_for strip
    step floorplan_top_short make OUTLINE=short check-floorplan-top
    step outline_fails_short make OUTLINE=short check-floorplan-top-fails
    step floorplan_top_rf64 make QUEUE=rf64 check-floorplan-top
    step outline_fails_rf64 make QUEUE=rf64 check-floorplan-top-fails
    touch "$RESULTS/derivatives.ready"
    step early_part_short signoff run signoff/dtc_part_short.toml --early build/short/dtc_part/place.def --out build/ci/early_part_short
    step early_top_short signoff run signoff/dtc_top_short.toml --early build/short/dtc_top/place.def --out build/ci/early_top_short
}

early_rf64_lane() {
    wait_for derivatives
    step early_top_rf64 signoff run signoff/dtc_top_rf64.toml --early build/rf64/dtc_top/place.def --out build/ci/early_top_rf64
}

mkdir -p build/ci
function_lane &
function_top_lane &
g1000_lane &
derivative_lane &
early_rf64_lane &
strip_lane
wait

# SUMMARY
# A step that started and left no verdict counts as failed.
passed=0
failed=0
echo
for started in "$RESULTS"/*.started; do
    name=$(basename "$started" .started)
    if [ -e "$RESULTS/$name.pass" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $name"
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
