#!/usr/bin/env bash
# Equivalence of a netlist with the RTL or a proved netlist
set -euo pipefail

name=$1
netlist=$(realpath "$2")
golden=$(realpath "$3")
start=$SECONDS

# The reference is the RTL, guided by the synthesis stages in the folder
# given, or a netlist that was proved against it
if [ -d "$golden" ]; then
  golden_kind=rtl
else
  golden_kind=netlist
fi

# Work in the real folder, since eqcheck refuses a path through a link
run=$(realpath -m "$EQUIV_ROOT")/$name
rm -rf "$run"
mkdir -p "$run/in"
echo "equiv: $name: $netlist against $golden_kind $golden"
echo "equiv: $name: working in $run"

# Write the RTL reference without the scan outputs
removed=()
ports=()
for port in $EQUIV_REMOVED_PORTS; do
  removed+=(--remove-port "$port")
  ports+=(--port "$port")
done
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
if [ "$golden_kind" = rtl ]; then
  gatesyn ref --top "$DESIGN" "${libs[@]}" "${removed[@]}" -I "$RTL_DIR" \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" $RTL_FILES > "$run/ref.log" 2>&1 \
    || { cat "$run/ref.log"; echo "equiv: $name: FAIL, no reference"; exit 1; }

  # Link the stages in, by hard links where the disk allows
  cp -al "$golden" "$run/in/stages" 2>/dev/null || cp -r "$golden" "$run/in/stages"
else
  python3 scripts/remove_port.py --top "$DESIGN" "${ports[@]}" "$golden" "$run/in/golden.v"
fi

# Copy the netlist without the same ports
python3 scripts/remove_port.py --top "$DESIGN" "${ports[@]}" "$netlist" "$run/in/netlist.v"

# Write the job
quoted() {
  local out=() word
  for word in "$@"; do
    out+=("'$word'")
  done
  local IFS=,
  echo "[${out[*]}]" | sed 's/,/, /g'
}
constants=()
for constant in $EQUIV_CONSTANTS; do
  constants+=("${constant%%=*}: ${constant#*=}")
done
constants=$(IFS=,; echo "${constants[*]}" | sed 's/,/, /g')
resets=()
for reset in ${EQUIV_RESETS:-}; do
  resets+=("${reset%%=*}: ${reset#*=}")
done
resets=$(IFS=,; echo "${resets[*]}" | sed 's/,/, /g')

if [ "$golden_kind" = rtl ]; then
  # The RTL has two reads past the end of an array, which give x
  cat > "$run/job.yaml" <<END
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
golden_x: dont_care
coarse_cells: true
hints: ['in/stages']
END
else
  echo "input_paths: ['in/golden.v', 'in/netlist.v']" > "$run/job.yaml"
fi
cat >> "$run/job.yaml" <<END
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(quoted $EQUIV_LIBS)
mode: replace
clock: $(quoted $EQUIV_CLOCKS)
control_rule: off
constants: {$constants}
END
# Start both designs from their reset where the netlists' registers can
# not be paired from any state
if [ -n "$resets" ]; then
  printf 'reset: {%s}\nreset_cycles: %s\n' "$resets" "${EQUIV_RESET_CYCLES:-8}" >> "$run/job.yaml"
fi
cat >> "$run/job.yaml" <<END
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
END

# Prove; only exit 0 is a pass, and 2 (no answer) fails like the rest
set +e
(cd "$run" && eqcheck --config job.yaml) > "$run/run.log" 2>&1
status=$?
set -e
grep -h "Verdict:" "$run/run.log" | sed 's/^.*\] //' | cut -c1-400
elapsed=$((SECONDS - start))
if [ "$status" -ne 0 ]; then
  grep -h -i -m 20 "diagnosis\|differ" "$run/run.log" | sed 's/^.*\] //' | cut -c1-300 || true
  echo "equiv: $name: FAIL, eqcheck exit $status after ${elapsed} s (log $run/run.log)"
  exit 1
fi
echo "equiv: $name: PASS in ${elapsed} s"
