#!/usr/bin/env bash
# Runs each landing check in turn, keeps going after a failure and ends with the count.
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
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# The function checks take 4 cores and the layout flow 8, so they run side by side.
background() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

collect() {
  local name=$1
  local log=build/ci/$name.log
  echo "== $name (ran beside the flow)"
  if [ -f "build/ci/$name.status" ] && [ "$(cat "build/ci/$name.status")" = 0 ]; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# PLATFORM
# The sign-off configuration reads the seven-layer platform, so it is built first.
step platform make platform

# FUNCTION
step model python3 -m unittest discover -s model
step scripts python3 -m unittest discover -s scripts -p 'test_*.py'
step xcheck make xcheck
step unit make unit unit-selftest
step bench-sram make -j4 bench-runs bench-runs-selftest bench-sram-hold bench-sram-hold-selftest
step bench-lanes make bench-lanes
step stop-bench make -j4 stop-bench stop-bench-selftest
step check-selftests make check-gds-layers-selftest check-cells-selftest breakdown-selftest
rm -f build/ci/signoff-function.status
background signoff-function signoff run signoff/fqv_slice.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j 4

# LAYOUT TO GDS
step flow make ci-flow
step feed-lattice python3 scripts/check_feed_lattice.py build/layout/3_place/fqv_slice.def
step scan-shift make scan-shift
step xcheck-netlist make xcheck-netlist xcheck-netlist-selftest
step gds-layers make check-gds-layers
step cells make check-cells
step spares make spare-report spare-report-selftest
step eco-base make eco-base-check eco-base-check-selftest
step clock-tree-selftest make check-clock-tree-selftest
step views make views check-abstract-selftest pin-order-selftest views-ports-selftest

wait
collect signoff-function

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
