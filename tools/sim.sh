#!/usr/bin/env bash
# Simulation run with a verdict
set -uo pipefail

log=""
pass_pattern=""
fail_pattern=""
while [ $# -gt 0 ]; do
  case $1 in
    --log) log=$2; shift 2 ;;
    --pass) pass_pattern=$2; shift 2 ;;
    --fail) fail_pattern=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "sim: unknown option $1"; exit 2 ;;
  esac
done
if [ -z "$log" ] || [ -z "$pass_pattern" ]; then
  echo "sim: --log and --pass are required"
  exit 2
fi

# Run the simulator and keep its log
mkdir -p "$(dirname "$log")"
start=$SECONDS
echo "sim: ${SIM_EXE:-poppy} sim $*"
"${SIM_EXE:-poppy}" sim "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))

passed=0
if [ "$status" -eq 0 ] && grep -Eq "$pass_pattern" "$log"; then
  passed=1
fi

# Judge a normal run
if [ -z "$fail_pattern" ]; then
  if [ "$passed" -eq 1 ]; then
    echo "sim: PASS in ${elapsed} s ($log)"
    exit 0
  fi
  echo "sim: FAIL in ${elapsed} s, exit $status ($log)"
  exit 1
fi

# Judge a self-test on a bad input. It needs the fail pattern as well as a
# non-zero exit, so that a build error never counts as the expected failure.
if [ "$passed" -eq 0 ] && [ "$status" -ne 0 ] && grep -Eq "$fail_pattern" "$log"; then
  echo "sim: self-test PASS in ${elapsed} s, the check failed on the bad input ($log)"
  echo "sim: $(grep -Em1 "$fail_pattern" "$log")"
  exit 0
fi
if [ "$passed" -eq 1 ]; then
  echo "sim: self-test FAIL in ${elapsed} s, the check passed the bad input ($log)"
else
  echo "sim: self-test FAIL in ${elapsed} s, exit $status without a line matching '$fail_pattern' ($log)"
fi
exit 1
