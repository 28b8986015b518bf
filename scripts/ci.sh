#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration test steps with a pass and fail count
# ============================================================================

set -u

cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# ============================================================================
# Cores
# ============================================================================

# CI takes the first CI_CORES processors that it may run on (all of them by
# default) and shares them out to three lanes. The flow's recipes call
# taskset themselves, so make is given each lane's list as CPUS, or its
# stages would leave the lane for the default 0-3.
affinity=$(taskset -pc $$)
affinity=${affinity##*: }
available=()
for range in ${affinity//,/ }; do
  for ((cpu = ${range%-*}; cpu <= ${range#*-}; cpu++)); do
    available+=("$cpu")
  done
done
cores=${CI_CORES:-${#available[@]}}
case $cores in
  "" | *[!0-9]*) cores=0 ;;
esac
if [ "$cores" -lt 8 ] || [ "$cores" -gt "${#available[@]}" ]; then
  echo "CI needs 8 cores or more, and may use ${#available[@]} ($affinity), with CI_CORES ${CI_CORES:-unset}"
  exit 1
fi

cpu_list() {
  local first=$1 count=$2
  local list=${available[first]}
  for ((cpu = first + 1; cpu < first + count; cpu++)); do
    list="$list,${available[cpu]}"
  done
  echo "$list"
}

# Synthesis is single-threaded and the slice flow is recorded at four
# threads, so those lanes stop at four cores and the function run's
# simulations take the rest.
share=$(( (cores + 2) / 4 ))
[ "$share" -gt 4 ] && share=4
function_count=$(( cores - 2 * share ))
slice_count=$share
levels_count=$share

function_cpus=$(cpu_list 0 "$function_count")
slice_cpus=$(cpu_list "$function_count" "$slice_count")
levels_cpus=$(cpu_list $(( function_count + slice_count )) "$levels_count")
manager_cpus=$(cpu_list $(( function_count + slice_count )) 1)
top_cpus=$(cpu_list $(( function_count + slice_count + 1 )) $(( levels_count - 1 )))

echo "CI on $cores cores: function $function_cpus, slice $slice_cpus, levels $levels_cpus"

# ============================================================================
# Step runner
# ============================================================================

# A step passes on exit 0. A sign-off step also needs a verdict line of
# PASS, OPEN or PARTIAL, and so does any step whose log holds a verdict.
step() {
  local name=$1 cpus=$2
  shift 2
  local log=$out/$name.log
  local start verdict=passed
  start=$(date +%s)
  echo "=== $name on cores $cpus: $*"
  if ! taskset -c "$cpus" "$@" > "$log" 2>&1; then
    verdict=FAILED
  elif [ "$1" = signoff ] && ! grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"; then
    verdict=FAILED
  elif grep -q "^SIGNOFF " "$log" && ! grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"; then
    verdict=FAILED
  fi
  local seconds=$(( $(date +%s) - start ))

  # Steps run side by side, so each prints its lines in one piece.
  {
    grep -E "^(PASS|FAIL|SIGNOFF|figures|fault)" "$log" | cut -c1-300 | tail -40
    if [ "$verdict" = passed ]; then
      echo "--- $name passed in $seconds s"
    else
      tail -20 "$log"
      echo "--- $name FAILED in $seconds s (log $log)"
    fi
  } > "$out/$name.summary"
  cat "$out/$name.summary"
  echo "$verdict $seconds $cpus" > "$out/$name.result"
  [ "$verdict" = passed ]
}

# A step that needs another's output runs only once that one has passed.
after() {
  local needed=$1 name=$3
  shift
  if grep -q "^passed" "$out/$needed.result" 2>/dev/null; then
    "$@"
  else
    echo "--- $name FAILED: not run, because $needed did not pass"
    echo "FAILED 0 none" > "$out/$name.result"
  fi
}

# ============================================================================
# Lanes
# ============================================================================

# Function of the RTL
function_lane() {
  step top_function "$function_cpus" signoff run signoff/polar_decoder.toml \
    --only lock,design,bench,coverage,mutants -j "$function_count" --out "$out/so_top_function"
}

# Main partition through placement, its gates, floorplan check and
# planted faults, then its constraints
slice_lane() {
  step slice_flow "$slice_cpus" make --no-print-directory ci-slice CPUS="$slice_cpus" THREADS="$slice_count"
  after slice_flow step early_slice "$slice_cpus" signoff run signoff/path_slice.toml \
    --early build/path_slice/3_place.odb -j "$slice_count" --out "$out/early_path_slice"
}

# Model, file lists, the other levels' synthesis and their constraints. The
# list manager's synthesis is the longest, so it has a core of its own.
levels_lane() {
  step lm_synth "$manager_cpus" make --no-print-directory list_manager-synth CPUS="$manager_cpus" THREADS=1 &
  {
    step model     "$top_cpus" python3 model/test_model.py
    step rtl_lists "$top_cpus" python3 scripts/list_rtl.py --check
    step register_hold "$top_cpus" make --no-print-directory -f scripts/checks.mk check-register-hold
    step top_synth "$top_cpus" make --no-print-directory polar_decoder-synth CPUS="$top_cpus" THREADS=1
    after top_synth step early_top "$top_cpus" signoff run signoff/polar_decoder.toml \
      --early build/polar_decoder/synth.v -j $(( levels_count - 1 )) --out "$out/early_polar_decoder"
  } &
  wait
  after lm_synth step early_lm "$levels_cpus" signoff run signoff/list_manager.toml \
    --early build/list_manager/synth.v -j "$levels_count" --out "$out/early_list_manager"
}

begin=$(date +%s)
function_lane &
slice_lane &
levels_lane &
wait

# ============================================================================
# Result
# ============================================================================

steps="model rtl_lists register_hold top_function slice_flow early_slice lm_synth top_synth early_top early_lm"
passed=0
failed=0
failures=""
echo
printf "%-14s %-10s %8s  %s\n" step result seconds cores
for name in $steps; do
  verdict=FAILED
  seconds=-
  cpus=none
  if [ -s "$out/$name.result" ]; then
    read -r verdict seconds cpus < "$out/$name.result"
  fi
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  printf "%-14s %-10s %8s  %s\n" "$name" "$verdict" "$seconds" "$cpus"
done

echo
echo "wall time $(( $(date +%s) - begin )) s on $cores cores"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
