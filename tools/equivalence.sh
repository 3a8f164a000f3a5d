#!/bin/sh
# usage: equivalence.sh LEVEL NETLIST STAGES WORK
# EQUIVALENCE_STAGES and EQUIVALENCE_WORK, where set, replace STAGES and WORK;
# EQUIVALENCE_REFERENCE, where set, is the reference
set -eu
level=$1
netlist=$2
stages=${EQUIVALENCE_STAGES:-$3}
work=${EQUIVALENCE_WORK:-$4}

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
inputs=$work/in

liberty=""
for file in $EQUIVALENCE_LIBERTY; do
  liberty="$liberty '$(realpath "$file")',"
done
boxes=""
for module in $EQUIVALENCE_BLACKBOX; do
  boxes="$boxes --blackbox $module"
done
clocks=""
for clock in $EQUIVALENCE_CLOCKS; do
  clocks="$clocks '$clock',"
done

# reference from the RTL, and the netlist without the scan outputs; or, where
# EQUIVALENCE_REFERENCE names a reference written before (with its .boxes)
# and the netlist is ready, these two as they are
if [ -n "${EQUIVALENCE_REFERENCE:-}" ]; then
  cp "$EQUIVALENCE_REFERENCE" "$inputs/ref.v"
  cp "$EQUIVALENCE_REFERENCE.boxes" "$inputs/ref.v.boxes"
  : > "$inputs/ref.findings"
  cp "$netlist" "$inputs/net.v"
else
  "$SYNTHESIS" ref --top "$level" $(for file in $EQUIVALENCE_LIBERTY; do echo --lib "$file"; done) $boxes \
    --remove-port scan_out --findings "$inputs/ref.findings" --threads "$EQUIVALENCE_THREADS" \
    -o "$inputs/ref.v" $RTL > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
  python3 tools/strip_ports.py "$netlist" "$inputs/net.v" scan_out
fi
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$inputs/stages"
  hints="'in/stages'"
fi

# An x or an undriven net of the RTL may then take any value in the netlist.
golden_x=free
if grep -E "^(x|undriven|full_case|parallel_case) " "$inputs/ref.findings"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%,} ]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%,} ]
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [$EQUIVALENCE_IGNORED]
hints: [$hints]
threads: $EQUIVALENCE_THREADS
budget_wall_s: $EQUIVALENCE_WALL
report_json: report.json
log_file: eqcheck.log
JOB
if [ "$(echo $EQUIVALENCE_CLOCKS | wc -w)" -gt 1 ]; then
  # several clocks: glitches and crossings are left to the crossing check
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
"$EQUIVALENCE" --config job.yaml
