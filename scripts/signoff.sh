#!/usr/bin/env bash
# Full sign-off of every level
set -u
cd "$(dirname "$0")/.."

jobs="${NUM_CORES:-8}"
passed=0
failed=0
failures=()

# run one check and count it
check() {
  local name="$1"
  shift
  echo "=== ${name}"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- ${name}: pass"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name}: FAIL"
  fi
}

# judge a level by signoff's verdict; only SIGNOFF PASS counts
# The top's build folder follows the release that make builds (TOP_DIR).
level() {
  local name="$1"
  local folder="${name}"
  local vars=()
  if [ "${name}" = numbat_bf ]; then
    folder="$(basename "${TOP_DIR:-build/numbat_bf}")"
    vars=(-D "top=${folder}")
  fi
  local log="build/signoff/${folder}.log"
  mkdir -p build/signoff
  signoff run "signoff/${name}.toml" "${vars[@]}" --out "build/signoff/${folder}" -j "${jobs}" 2>&1 | tee "${log}"
  grep -q "^SIGNOFF PASS" "${log}"
}

# sign off the tile first, then the top that uses its views
check "nbf_tile signoff" level nbf_tile
check "numbat_bf signoff" level numbat_bf

# run the project's own checks
check "four-state reset check" make xcheck
check "tile scan shift" make nbf_tile-scan-sim
check "top scan shift" make numbat_bf-scan-sim
check "tile bit-slice slots" make nbf_tile-check-slices
check "floorplans" make nbf_tile-check-floorplan numbat_bf-check-floorplan
check "TopMetal2 spacing" make check-tm2
check "flat timing" make flat-timing

if [ "${failed}" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
