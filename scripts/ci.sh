#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

jobs="${NUM_CORES:-8}"
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name="$1"
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# judge a signoff run by its verdict line
verdict() {
  local log="$1"
  shift
  signoff run "$@" -j "${jobs}" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  if [ "${status}" -ne 0 ]; then
    return 1
  fi
  grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "${log}"
}

mkdir -p build/ci

# check the model against itself
step "model self-check" python3 model/check_model.py

# check the generated cases against their generator
step "cases up to date" bash -c 'python3 model/gen_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases'

# run the benches, mutants and coverage of each level
step "nbf_tile function" verdict build/ci/tile_function.log \
  signoff/nbf_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/nbf_tile_function
step "numbat_bf function" verdict build/ci/top_function.log \
  signoff/numbat_bf.toml --only lock,design,bench,coverage,mutants --out build/ci/numbat_bf_function

# check that make, from an empty build folder, streams every GDS before a stream or sign-off
# reads it (a dry run of make in a scratch copy of the checkout)
step "build order of make" python3 scripts/check_build_order.py

# check that no control output is unknown after reset
step "four-state reset check" make xcheck

# place the tile and judge its constraints
step "nbf_tile flow to global placement" make NUM_CORES="${jobs}" nbf_tile-place
step "nbf_tile early sign-off" verdict build/ci/tile_early.log \
  signoff/nbf_tile.toml --early build/nbf_tile/3_place.odb --out build/ci/nbf_tile_early
step "nbf_tile floorplan check" make nbf_tile-check-floorplan

# place the top against the stand-in tile abstract, written from the tile's floorplan (CI builds
# no tile layout), and judge its floorplan, scan chains and constraints
step "numbat_bf flow to detailed placement" make NUM_CORES="${jobs}" numbat_bf-dpl
step "numbat_bf floorplan check" make NUM_CORES="${jobs}" numbat_bf-check-floorplan
step "numbat_bf early sign-off" verdict build/ci/top_early.log \
  signoff/numbat_bf.toml --early build/numbat_bf/3_dpl.odb --out build/ci/numbat_bf_early

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
