#!/usr/bin/env bash
# Timed step of the hand-off

# Take the step's name, its log, the pattern of the lines to show, and the command
name=$1
log=$2
shown=$3
shift 3
mkdir -p "$(dirname "$log")"

# Run the command into its log
echo "handoff: $name started"
start=$EPOCHREALTIME
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$EPOCHREALTIME" 'BEGIN { printf "%.1f", end - start }')
echo "$name $seconds $status" >> "$(dirname "$log")/times.txt"

# Show the step's own lines, and the log's end on a failure. A failed log
# is renamed, so that make does not take it for a finished read-back.
grep -E "$shown" "$log" | sed "s/^/  /"
if [ $status -ne 0 ]; then
  tail -20 "$log" | sed "s/^/  | /"
  mv -f "$log" "$log.failed"
  echo "handoff: FAIL $name exited with $status after $seconds s, see $log.failed"
  exit $status
fi
echo "handoff: $name took $seconds s"
