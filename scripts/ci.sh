#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
  fi
}

# The sign-off verdict line decides; OPEN and PARTIAL exit 0 by design.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}

# reference model, and the crossing exceptions that flat timing reads
step model python3 -m unittest tests.test_model tests.test_flat_crossings

# the route stage's reading of router markers against the keep-out's guide ring
step route-markers tclsh tests/test_route_markers.tcl

# the finish stage's verdict on the port registers' spread
step port-spread tclsh tests/test_port_spread.tcl

# four-state reset run of the RTL
step reset-x make reset-x-rtl

# tile flow through placement, beside the bench
taskset -c 0-3 make ci-flow THREADS=4 > build/ci/flow.log 2>&1 &
flow_pid=$!

# function: lock, design, bench, mutants and coverage of the cluster
signoff_step cluster-function signoff/lpm_cluster.toml --only lock,design,bench,mutants,coverage

echo "== flow"
if wait "$flow_pid"; then
  passed=$((passed + 1))
  tail -n 8 build/ci/flow.log
else
  failed=$((failed + 1))
  failures+=(flow)
  tail -n 40 build/ci/flow.log
fi

# the shift case analysis guard against a lost scan flop
step shift-case-guard env LIB_DIR=build/lib tclsh tests/test_shift_case_guard.tcl

# placed tile against its floorplan and scan targets
step tile-floorplan openroad -no_init -no_splash -exit scripts/check_tile_floorplan.tcl

# constraints and taps before routing
signoff_step tile-early signoff/lpm_tile.toml --early build/lpm_tile/place.odb
step top-synthesis make synth-top
signoff_step top-early signoff/lpm_cluster.toml --early build/lpm_cluster/synth.v

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
