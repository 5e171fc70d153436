#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
inputs=$work/in
mkdir -p "$inputs"
rm -rf "$inputs"/*

# List the Liberty files of the SS corner
libs=$(tclsh <<EOF
source $FLOW_SETTINGS
puts [join [corner_libs SS \$synth_flavours] " "]
EOF
)
lib_flags=$(for file in $libs; do printf -- '--lib %s ' "$file"; done)

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence check: writing the reference of $TOP"
# shellcheck disable=SC2086
gatesyn ref --top "$TOP" $lib_flags --remove-port scan_out -o "$inputs/ref.v" \
  --findings "$inputs/findings.txt" $SYNTH_RTL > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 1
}

# Copy the netlist with scan_out turned into an inner wire
echo "equivalence check: copying $netlist without scan_out"
"${PYTHON:-python3}" - "$netlist" "$inputs/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text, header = re.subn(r',\s*scan_out\s*\)', ')', text, count=1)
text, declaration = re.subn(r'\boutput\s+(\[15:0\]\s+)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
if header != 1 or declaration != 1:
    sys.exit('equivalence check: scan_out not found in the netlist header')
open(sys.argv[2], 'w').write(text)
EOF

# Guide the proof by the stages of synthesis
cp -r "$STAGES" "$inputs/stages"

# Write the job: compared after both resets, with scan held off and both clocks listed.
# An x of the reference is free, so the netlist must agree whatever value it takes.
lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_n: 0, axi_rst_n: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove; only exit 0 is a pass
echo "equivalence check: proving $netlist equal to the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence check: FAIL (exit $status)"
  exit 1
fi
echo "equivalence check: PASS"
