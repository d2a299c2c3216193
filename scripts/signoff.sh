#!/usr/bin/env bash
# Sign-off of the routed block
set -uo pipefail
cd "$(dirname "$0")/.."

DESIGN=ldpc_dec

# The flow's own layout of the RTL, or release 1.4, the ECO on the routed
# database of release 1.3 (eco4). Releases 1.0 to 1.3 are signed off at
# commit 502ec98, the last with their RTL. An ECO has folders of its own,
# and its checks get ECO on the make command line.
ECO=${ECO:-}
case "$ECO" in
  '')
    layout_target=final-files
    config=signoff/$DESIGN.toml
    routed_def=build/$DESIGN/final/$DESIGN.def
    suffix=
    eco_args=()
    ;;
  eco1|eco2|eco3)
    echo "signoff: FAIL, ECO=$ECO is release 1.${ECO#eco}, whose RTL is that of commit 502ec98: check out that commit to sign it off"
    exit 1
    ;;
  eco4)
    layout_target=eco4
    config=signoff/${DESIGN}_$ECO.toml
    routed_def=build/${DESIGN}_$ECO/final/$DESIGN.def
    suffix=_$ECO
    eco_args=(ECO="$ECO")
    ;;
  *)
    echo "signoff: FAIL, ECO=$ECO is not a release: leave ECO empty for the flow's layout, or set ECO=eco4"
    exit 1
    ;;
esac

SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff/whole$suffix}
EM_FAST_DIR=${EM_FAST_DIR:-build/signoff/em_fast$suffix}
EM_SLOW_DIR=${EM_SLOW_DIR:-build/signoff/em_slow$suffix}
EM_JOBS=${EM_JOBS:-4}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
LOG_DIR=${SIGNOFF_LOG_DIR:-build/signoff-checks${ECO:+-$ECO}}
mkdir -p "$LOG_DIR"
summary=()
failed=0
start_all=$SECONDS

# Run one step, log it, and print its verdict as it finishes
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: [$name] $*"
  if "$@" 2>&1 | tee "$LOG_DIR/$name.log"; then
    local verdict=PASS
  else
    local verdict=FAIL
    failed=1
  fi
  local elapsed=$((SECONDS - start))
  echo "signoff: [$name] $verdict in ${elapsed} s, log $LOG_DIR/$name.log"
  summary+=("$(printf '%-12s %-5s %6d s' "$name" "$verdict" "$elapsed")")
}

# Pass only on a whole run whose last line is the verdict SIGNOFF PASS
whole_run() {
  signoff run "$config" --out "$SIGNOFF_DIR" -j "$SIGNOFF_JOBS" $SIGNOFF_FLAGS \
    2>&1 | tee "$LOG_DIR/whole-run.log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$LOG_DIR/whole-run.log")
  echo "whole run: exit $status, last line '$verdict'"
  [ $status -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ PASS(\ |$) ]]
}

# Build the layout, then judge it
step layout make --no-print-directory "$layout_target"
if [ "$failed" -ne 0 ]; then
  echo "signoff: FAILED, no layout to judge"
  exit 1
fi

# Power at the fast and slow corners for the EM check, beside the whole run
echo "signoff: [em-corners] make em-corner-signoff, in the background"
em_corners_start=$SECONDS
rm -f "$LOG_DIR/em-corners.status"
(
  make --no-print-directory em-corner-signoff EM_FAST_DIR="$EM_FAST_DIR" EM_SLOW_DIR="$EM_SLOW_DIR" \
    EM_SIGNOFF_JOBS="$EM_JOBS" "${eco_args[@]}" > "$LOG_DIR/em-corners.log" 2>&1
  echo $? > "$LOG_DIR/em-corners.status"
) &
em_corners=$!
step whole whole_run

# Wait for the corner runs before judging the supply. The steps run in a
# pipeline, outside this shell, so the job is watched through its status file.
wait_corners() {
  while [ ! -s "$LOG_DIR/em-corners.status" ] && kill -0 $em_corners 2>/dev/null; do
    sleep 10
  done
  if [ ! -s "$LOG_DIR/em-corners.status" ]; then
    echo "em corners: FAIL, the job ended without a status"
    return 1
  fi
  local status
  status=$(cat "$LOG_DIR/em-corners.status")
  echo "em corners: exit $status after $((SECONDS - em_corners_start)) s, log $LOG_DIR/em-corners.log"
  tail -n 3 "$LOG_DIR/em-corners.log"
  [ "$status" = 0 ]
}
step em-corners wait_corners
step em make --no-print-directory check-em EM_SIGNOFF_DIR="$SIGNOFF_DIR" EM_FAST_DIR="$EM_FAST_DIR" \
  EM_SLOW_DIR="$EM_SLOW_DIR" "${eco_args[@]}"
step scan make --no-print-directory scan-shift-sim "${eco_args[@]}"
step four-state make --no-print-directory four-state-sim "${eco_args[@]}"
step bist make --no-print-directory bist-netlist-sim "${eco_args[@]}"
step clocks make --no-print-directory check-clocks CLOCK_DB="$routed_def" "${eco_args[@]}"
step floorplan make --no-print-directory check-floorplan CHECK_DEF="$routed_def" "${eco_args[@]}"
step equiv make --no-print-directory equiv-routed "${eco_args[@]}"
if [ "$ECO" = eco2 ] || [ "$ECO" = eco3 ] || [ "$ECO" = eco4 ]; then
  step spares make --no-print-directory check-spares "${eco_args[@]}"
fi

echo "signoff: summary${ECO:+ of ECO $ECO}"
printf '  %s\n' "${summary[@]}"
echo "signoff: total $((SECONDS - start_all)) s, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
if [ "$failed" -ne 0 ]; then
  echo "signoff: FAILED"
  exit 1
fi
echo "signoff: PASSED"
