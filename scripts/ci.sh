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

# sign-off runs pass on SIGNOFF PASS, OPEN or PARTIAL, and exit 1 on FAIL
step function-quadrant signoff run signoff/quadrant.toml --only lock,design,bench,coverage,mutants --out build/ci/function-quadrant -j 8
step function-spike_router signoff run signoff/spike_router.toml --only lock,design,bench,coverage,mutants --out build/ci/function-spike_router -j 8
step unit-benches make unit
step unit-dma-bad make unit-dma-bad
step fix-rtl make fix-rtl fix-rtl-bad fix-tb fix-tb-bad
step fix-unit make fix-unit fix-bench
step fix-bench-bad make fix-bench-bad
step fix-synth make fix-synth fix-registers fix-registers-bad fix-equivalence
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
step route-spike_router make spike_router-final spike_router-routed-report
step legal-spike_router make legal-spike_router
step legal-bad make legal-bad
step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step measure make measure
step measure-bad make measure-bad
step flat-timing make flat-timing
step flat-timing-bad make flat-timing-bad

# the kit update, the ECO of both levels and its own checks
step kit-check make kit-check
step kit-check-bad make kit-check-bad
step eco make eco
step eco-checks make -k eco-check eco-measure eco-flat-timing eco-scan-shift
step eco-check-bad make eco-check-bad
step spare-check make -k spare-check-quadrant spare-check-spike_router spare-check-eco-quadrant spare-check-eco-spike_router
step spare-check-bad make spare-check-bad

# the metal-only fix of the top on its spares, and its own checks
# (the fixed top's sign-off reads the updated kit's Liberty)
step fix-function signoff run signoff/spike_router_fix.toml --only lock,design,bench --out build/ci/function-spike_router_fix -j 8
step fix make fix fix-timing
step fix-checks make -k spare-check-fix fix-layout-equivalence fix-splice-bad
step fix-frozen signoff run signoff/spike_router_fix.toml --only frozen --out build/ci/fix-frozen

# every routed netlist against its RTL, and every DEF against release 1.1's
step layout-equivalence make layout-equivalence
step layout-equivalence-bad make layout-equivalence-bad
step layouts-kept make spike_router-place layouts-kept layouts-kept-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
