#!/bin/bash
set -euo pipefail
top=$1 folder=$2 base=$3 eco=$4
shift 4
wall=${CYCLE_EXACT_WALL_S:-1200}
memory=${CYCLE_EXACT_RSS_GB:-8}
libraries=$(echo 'source flow/lib/asap7.tcl; puts [liberty_files SS]' | tclsh)

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -rf "$folder/in"/* "$folder/out" "$folder/job.yaml"

for netlist in "$base" "$eco" "$@"; do
    [ -s "$netlist" ] || { echo "CYCLE EXACT FAIL $top: no netlist $netlist"; exit 1; }
done
sha256sum "$base" "$eco" "$@" > "$folder/in/inputs.sha256"

# COPIES
# Every cell with no pin connected (fill, decap, tap) goes, and the scan
# outputs become wires
copy_netlist() {
    python3 - "$1" "$2" <<'PYTHON'
import collections, re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\)', ')', text, count=1)
text = re.sub(r'\(\s*scan_out,\s*', '(', text, count=1)
text = re.sub(r'\n\s*scan_out,', '', text, count=1)
text, outputs = re.subn(r'output\s+(\[\d+:0\]\s+)?scan_out;', r'wire \1scan_out;', text, count=1)
if outputs != 1:
    sys.exit(f'no scan_out port in {sys.argv[1]}')
removed = collections.Counter()
def drop(match):
    removed[re.sub(r'_ASAP7_75t_\w+$', '', match.group(1))] += 1
    return ''
text = re.sub(r'\n[ \t]*([A-Za-z_]\w*)[ \t]+(?:\\\S+|\w+)[ \t]*\([ \t]*\)[ \t]*;', drop, text)
open(sys.argv[2], 'w').write(text)
print(f'{sys.argv[1]}: {sum(removed.values())} cells without pins removed ('
      + ', '.join(f'{cell} {count}' for cell, count in sorted(removed.items())) + ')')
PYTHON
}
copy_netlist "$base" "$folder/in/base.v"
copy_netlist "$eco" "$folder/in/eco.v"

# BOXES
# Each boxed netlist's module keeps only its ports, so both designs meet it at its pins
python3 - "$folder/in/boxes.v" "$@" <<'PYTHON'
import re, sys
with open(sys.argv[1], 'w') as boxes:
    for path in sys.argv[2:]:
        text = open(path).read()
        for header, body in re.findall(r'(module\s+\w+\s*\([^;]*\);)(.*?)endmodule', text, re.S):
            ports = re.findall(r'^\s*(?:input|output|inout)\b[^;]*;', body, re.M)
            boxes.write('(* blackbox *)\n' + header + '\n' + '\n'.join(ports) + '\nendmodule\n')
PYTHON

# JOB
lib_list=$(printf "'%s', " $libraries)
clock_list=$(printf "'%s', " ${CYCLE_EXACT_CLOCKS:-clk})
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/base.v', 'in/boxes.v']
  - ['in/eco.v', 'in/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: [${clock_list%, }]
constants: {scan_en: 0}
no_guess: true
threads: ${THREADS:-4}
budget_wall_s: $wall
budget_rss_gb: $memory
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB

# The outer limit only catches a run that overstays its own budget
cd "$folder"
mkdir -p out
status=0
timeout $((wall + 300)) eqcheck --config job.yaml || status=$?
if [ $status -eq 0 ]; then
    echo "CYCLE EXACT PASS $top: $eco equals $base register for register"
else
    echo "CYCLE EXACT FAIL $top: the check ended with status $status, see $folder/out"
fi
exit $status
