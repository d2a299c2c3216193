#!/usr/bin/env bash
# Self-test of a check on a faulty input
#
# Usage: expect_failure.sh LOG PREFIX PATTERN... -- COMMAND...
# Passes when COMMAND fails, and its lines that begin with PREFIX are
# exactly as many as the patterns, each pattern matching one of them.
set -uo pipefail

log=$1
prefix=$2
shift 2
patterns=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns+=("$1")
  shift
done
if [ $# -lt 2 ] || [ ${#patterns[@]} -eq 0 ]; then
  echo "selftest: FAIL, usage: $0 LOG PREFIX PATTERN... -- COMMAND..."
  exit 2
fi
shift

# Run the check on the faulty input
mkdir -p "$(dirname "$log")"
echo "selftest: $*"
"$@" > "$log" 2>&1
status=$?
failures=$(grep -c -- "^$prefix" "$log")
echo "selftest: exit status $status, $failures lines begin with '$prefix':"
grep -- "^$prefix" "$log" | sed 's/^/  /'

# Compare with the failures asked for
verdict=0
if [ $status -eq 0 ]; then
  echo "selftest: FAIL, the check passed the faulty input (log in $log)"
  verdict=1
fi
for pattern in "${patterns[@]}"; do
  if ! grep -q -- "^$prefix.*$pattern" "$log"; then
    echo "selftest: FAIL, no line '$prefix...$pattern' (log in $log)"
    verdict=1
  fi
done
if [ "$failures" -ne ${#patterns[@]} ]; then
  echo "selftest: FAIL, $failures failure lines where ${#patterns[@]} were expected (log in $log)"
  verdict=1
fi
if [ $verdict -eq 0 ]; then
  echo "selftest: PASS, the check failed as expected"
fi
exit $verdict
