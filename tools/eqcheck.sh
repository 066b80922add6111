#!/usr/bin/env bash
# Layout netlist against the RTL
set -euo pipefail

top=$1
folder=$2
netlist=$3
synth=$4
library=$5
shift 5
sources=("$@")
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# Run in the real folder: eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"
lib_files=()
for vt in LVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib_files+=("$(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)")
  done
done

# Reference from the RTL, without the scan outputs that layout adds
echo "Writing the reference of $top"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${lib_files[@]}") -y "$library" \
  --remove-port scan_out --findings "$folder/in/ref.found" -o "$folder/in/ref.v" "${sources[@]}" \
  > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }

# The same netlist with its scan outputs made inner wires
echo "Taking scan_out off $netlist"
python3 - "$netlist" "$folder/in/net.v" "$top" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = re.search(r'\bmodule\s+\\?' + re.escape(sys.argv[3]) + r'\s*\(', text)
if not start:
    sys.exit('no module ' + sys.argv[3] + ' in ' + sys.argv[1])
close = text.index(');', start.end())
end = text.index('endmodule', close)
header = text[start.end():close]
header = re.sub(r',\s*scan_out\b', '', header)
header = re.sub(r'\bscan_out\s*,', '', header)
body, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text[close:end], count=1)
if count != 1:
    sys.exit('no scan_out declaration in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text[:start.end()] + header + body + text[end:])
PYTHON
cp -r "$synth/stages" "$folder/in/stages"

echo "Writing the job"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${lib_files[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_ring']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_core_n: 0, rst_ring_n: 0}"
  echo "reset_cycles: 8"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 900"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

echo "Proving $top equal to its RTL"
cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "EQUIVALENT" ;;
  1) echo "NOT EQUIVALENT: see $folder/report.json"; exit 1 ;;
  2) echo "NO ANSWER: an undecided proof is no pass"; exit 1 ;;
  *) echo "EQCHECK FAILED with status $status"; exit 1 ;;
esac
