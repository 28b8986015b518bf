#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration test steps with a pass and fail count
# ============================================================================

set -u

cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=""

# Step runner: a step passes on exit 0, and a sign-off step also needs its
# verdict line to be PARTIAL, OPEN or PASS.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start
  start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    if grep -q "^SIGNOFF " "$log" && ! grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"; then
      verdict=1
    else
      verdict=0
    fi
  else
    verdict=1
  fi
  grep -E "^(PASS|FAIL|SIGNOFF|figures)" "$log" | cut -c1-300 | tail -40
  if [ "$verdict" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -20 "$log"
    echo "--- $name FAILED in $(( $(date +%s) - start )) s (log $log)"
  fi
}

# Model and file lists
step model        python3 model/test_model.py
step rtl_lists    python3 scripts/list_rtl.py --check

# Function of the RTL
step top_function signoff run signoff/polar_decoder.toml --only lock,design,bench,coverage,mutants --out "$out/so_top_function"

# Flow of the main partition through placement, with its gates and floorplan check
step slice_flow   make --no-print-directory ci-slice THREADS=4

# Synthesis of the other levels for their early runs
step lm_synth     make --no-print-directory list_manager-synth THREADS=4
step top_synth    make --no-print-directory polar_decoder-synth THREADS=4

# Constraints of every level
step early_slice  signoff run signoff/path_slice.toml   --early build/path_slice/3_place.odb --out "$out/early_path_slice"
step early_lm     signoff run signoff/list_manager.toml --early build/list_manager/synth.v   --out "$out/early_list_manager"
step early_top    signoff run signoff/polar_decoder.toml --early build/polar_decoder/synth.v --out "$out/early_polar_decoder"

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
