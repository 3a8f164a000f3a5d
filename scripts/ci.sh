#!/usr/bin/env bash
# every step runs, and the summary line counts them; any failed step fails CI
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# the updated kit, which the sign-off configurations read
step kit-update make kit-update

# sign-off runs pass on SIGNOFF PASS, OPEN or PARTIAL, and exit 1 on FAIL
step function-quadrant signoff run signoff/quadrant.toml --only lock,design,bench,coverage,mutants --out build/ci/function-quadrant -j 8
step function-spike_router signoff run signoff/spike_router.toml --only lock,design,bench,coverage,mutants --out build/ci/function-spike_router -j 8
step unit-benches make unit
step unit-dma-bad make unit-dma-bad
step unit-port-bad make unit-port-bad
step xcheck-rtl make xcheck-rtl
step xcheck-bad make xcheck-bad
step place-quadrant make quadrant-place
step place-checks-quadrant make quadrant-checks
step place-checks-bad make quadrant-checks-bad
step floorplan-quadrant make floorplan-check-quadrant
step floorplan-bad make floorplan-check-bad
step equivalence-quadrant make equivalence-placed-quadrant
step early-quadrant signoff run signoff/quadrant.toml --early build/quadrant/placed.def --out build/ci/early-quadrant
step synth-spike_router make synth-spike_router
step xcheck-netlist make xcheck-netlist
step early-spike_router signoff run signoff/spike_router.toml --early build/spike_router/synth.v --out build/ci/early-spike_router

# both levels to GDS, and the own checks of the routed layouts
step route-quadrant make quadrant-final quadrant-routed-report quadrant-views
step route-hold-bad make quadrant-route-hold-bad
step route-spike_router make spike_router-final spike_router-routed-report
step legal-spike_router make legal-spike_router
step legal-bad make legal-bad
step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step measure make measure
step measure-bad make measure-bad
step flat-timing make flat-timing
step flat-timing-bad make flat-timing-bad

# the kit update and the spares of both levels
step kit-check make kit-check
step kit-check-bad make kit-check-bad
step spare-check make spare-check
step spare-check-bad make spare-check-bad

# every routed netlist against its RTL
step layout-equivalence make layout-equivalence
step layout-equivalence-bad make layout-equivalence-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
