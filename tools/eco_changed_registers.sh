#!/usr/bin/env bash
# Registers whose next state differs between two netlists
set -euo pipefail

top=$1
folder=$2
release=$3
patched=$4
out=$5
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# Run in the real folder: eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"
cp "$release" "$folder/in/release.v"
cp "$patched" "$folder/in/patched.v"
lib_files=()
for vt in LVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib_files+=("$(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)")
  done
done

# Compare the two netlists register by register, from free register states
{
  echo "input_paths:"
  echo "  - ['in/release.v']"
  echo "  - ['in/patched.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${lib_files[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "clock: ['clk_core', 'clk_ring']"
  echo "control_rule: off"
  echo "threads: 4"
  echo "budget_wall_s: 600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

echo "Comparing the registers of $release and $patched"
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
case $status in
  0) echo "FAILED: the netlists are equal, so the change has no register to take"; exit 1 ;;
  1) ;;
  *) echo "FAILED: eqcheck ended with status $status, see $folder/run.log"; exit 1 ;;
esac

# Take the registers that the comparison refuted, each with a witness
python3 - report.json "$out" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
if report.get("verdict") != "NOT-EQUIVALENT" or not failing or diagnosis.get("failing_found") != len(failing):
    sys.exit("FAILED: the report names no complete list of differing registers")
registers = []
for point in failing:
    name, _, pin = point["golden"].rpartition(":")
    if pin != "data" or point["candidate"] != point["golden"]:
        sys.exit(f"FAILED: unexpected compare point {point['golden']} against {point['candidate']}")
    registers.append(name)
open(sys.argv[2], "w").write("".join(r + "\n" for r in sorted(registers)))
print(f"{len(registers)} registers differ; {diagnosis.get('undecided', 0)} points left undecided by the diagnosis")
PYTHON
