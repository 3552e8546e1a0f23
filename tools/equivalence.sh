#!/bin/bash
# Proves a netlist of the layout flow equal to the RTL with eqcheck, in mode
# func: scan_en held at 0 and the scan outputs taken off both designs.
# Usage: tools/equivalence.sh TOP FOLDER NETLIST HINTS RTL...
set -euo pipefail
top=$1 folder=$2 netlist=$3 hints=$4
shift 4
root=$PWD
libraries=$(echo 'source flow/lib/asap7.tcl; puts [liberty_files SS]' | tclsh)

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -rf "$folder/in"/* "$folder/out"
cp -r "$(realpath "$hints")" "$folder/in/hints"

lib_args=()
for lib in $libraries; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"

# The copy of the netlist loses the scan outputs and the taps, which have no function
python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\)', ')', text, count=1)
text = re.sub(r'\(\s*scan_out,\s*', '(', text, count=1)
text = re.sub(r'\n\s*scan_out,', '', text, count=1)
text = re.sub(r'output\s+(\[\d+:0\])\s+scan_out;', r'wire \1 scan_out;', text)
text = re.sub(r'\n\s*TAPCELL_\w+\s+\w+\s*\(\);', '', text)
open(sys.argv[2], 'w').write(text)
PYTHON

lib_list=$(printf "'%s', " $libraries)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/hints']
threads: ${THREADS:-8}
budget_wall_s: ${EQUIVALENCE_WALL_S:-900}
report_json: 'out/report.json'
JOB

cd "$folder"
mkdir -p out
eqcheck --config job.yaml
