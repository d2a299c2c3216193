#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

DESIGN=ldpc_dec
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
summary=()
failed=0
ci_start=$SECONDS

# Run one step, log it, and note its verdict and time
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: [$name] $*"
  if "$@" 2>&1 | tee "$LOG_DIR/$name.log"; then
    local verdict=pass
  else
    local verdict=FAIL
    failed=1
  fi
  local elapsed=$((SECONDS - start))
  echo "ci: [$name] $verdict in ${elapsed} s"
  summary+=("$(printf '%-12s %-5s %6d s' "$name" "$verdict" "$elapsed")")
}

# Run one step beside the others: its log goes to its file, and
# join_background prints the log and notes the verdict once it has ended
background_pids=()
background_names=()
background_step() {
  local name=$1
  shift
  echo "ci: [$name] $* (beside the next steps)"
  rm -f "$LOG_DIR/$name.status"
  (
    start=$SECONDS
    "$@" > "$LOG_DIR/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$LOG_DIR/$name.status"
  ) &
  background_pids+=("$!")
  background_names+=("$name")
}

join_background() {
  local index name status elapsed verdict
  for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    wait "${background_pids[$index]}"
    cat "$LOG_DIR/$name.log"
    if [ -s "$LOG_DIR/$name.status" ] && read -r status elapsed < "$LOG_DIR/$name.status" && [ "$status" = 0 ]; then
      verdict=pass
    else
      verdict=FAIL
      failed=1
      elapsed=${elapsed:-0}
    fi
    echo "ci: [$name] $verdict in ${elapsed} s, beside the other steps"
    summary+=("$(printf '%-12s %-5s %6d s' "$name" "$verdict" "$elapsed")")
  done
}

# Regenerate the code package and the vectors, which must match the committed ones
regenerate() {
  python3 model/ldpc_code.py --sv || return 1
  python3 model/gen_vectors.py || return 1
  local changed
  changed=$(git status --porcelain -- tests/cases rtl/ldpc_code_pkg.sv)
  if [ -n "$changed" ]; then
    echo "generated: FAIL, files differ from the committed ones:"
    echo "$changed"
    git --no-pager diff --stat -- tests/cases rtl/ldpc_code_pkg.sv
    return 1
  fi
  echo "generated: PASS, code package and vectors as committed"
}

step model python3 model/test_model.py
step generated regenerate
# The bench, mutants and coverage need no layout, so they run beside it
background_step function signoff run signoff/$DESIGN.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/function -j "$SIGNOFF_JOBS"
step flow make --no-print-directory flow
step supply make --no-print-directory check-supply
step early make --no-print-directory early
step slack make --no-print-directory check-placed-slack
step equiv make --no-print-directory equiv
step route make --no-print-directory check-routed
step routed-equiv make --no-print-directory equiv-routed
routed_def=build/$DESIGN/final/$DESIGN.def
step floorplan make --no-print-directory check-floorplan CHECK_DEF=$routed_def
step clocks make --no-print-directory check-clocks CLOCK_DB=$routed_def
step scan make --no-print-directory scan-shift-sim
step four-state make --no-print-directory four-state-sim
step bist make --no-print-directory bist-netlist-sim
step selftests make --no-print-directory scan-shift-sim-selftest four-state-sim-selftest \
  bist-netlist-sim-selftest check-floorplan-selftest check-clocks-selftest check-em-selftest \
  handoff-selftest pin-table-selftest metal-fill-selftest check-spares-selftest power-table-selftest \
  em-network-selftest
join_background

echo "ci: summary"
printf '  %s\n' "${summary[@]}"
echo "ci: total $((SECONDS - ci_start)) s"
passed=$(printf '%s\n' "${summary[@]}" | grep -c " pass " || true)
failures=$(printf '%s\n' "${summary[@]}" | grep -c " FAIL " || true)
if [ "$failed" -ne 0 ]; then
  echo "ci: FAILED"
  echo "ci: $passed passed, $failures failed"
  exit 1
fi
echo "ci: PASSED"
echo "ci: $passed passed, $failures failed"
