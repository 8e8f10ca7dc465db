#!/usr/bin/env bash
# Continuous-integration checks; every step runs, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    mkdir -p build/ci
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# SPECIFICATION, BENCHES AND MUTANTS
step function_part signoff run signoff/dtc_part.toml --only lock,design,bench,coverage,mutants --out build/ci/function_part
step function_top signoff run signoff/dtc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top

# TRUNCATION REVISION
# Benches only; its coverage and mutants take about nine more minutes and run under make eco-function.
step bench_eco make eco-bench

# LIMIT-80 REVISION
step bench_limit80 make limit80-bench

# PARTITION THROUGH GLOBAL PLACEMENT
step entry_checks_part make dtc_part-check_global_place
step equivalence_part make dtc_part-equiv_global

# PLACED LEVELS AGAINST THE FLOORPLAN AND SCAN TARGETS
step floorplan_part make check-floorplan
step floorplan_top make check-floorplan-top

# EARLY SIGN-OFF OF EACH LEVEL
step early_part signoff run signoff/dtc_part.toml --early build/dtc_part/place.def --out build/ci/early_part
step partition_views make dtc_part-views
step early_top signoff run signoff/dtc_top.toml --early build/dtc_top/place.def --out build/ci/early_top

# 1,000 MHZ GRADE
# The grade's constraints through the partition's placement, its entry checks and early sign-off. The grade's top,
# its routing and its truncation revision run under make signoff.
step entry_checks_part_g1000 make GRADE=g1000 dtc_part-check_global_place
step floorplan_part_g1000 make GRADE=g1000 check-floorplan
step early_part_g1000 signoff run signoff/dtc_part_g1000.toml --early build/g1000/dtc_part/place.def --out build/ci/early_part_g1000

# SHORT OUTLINE
# The derivative's levels through placement, their entry and floorplan checks, the outline check's -fails twin and
# early sign-off. Its routing, full sign-off, truncation revision and hand-off run under make signoff and make handoff.
step entry_checks_part_short make OUTLINE=short dtc_part-check_global_place
step floorplan_part_short make OUTLINE=short check-floorplan
step floorplan_top_short make OUTLINE=short check-floorplan-top
step outline_fails_short make OUTLINE=short check-floorplan-top-fails
step early_part_short signoff run signoff/dtc_part_short.toml --early build/short/dtc_part/place.def --out build/ci/early_part_short
step partition_views_short make OUTLINE=short dtc_part-views
step early_top_short signoff run signoff/dtc_top_short.toml --early build/short/dtc_top/place.def --out build/ci/early_top_short

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
