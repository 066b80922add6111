#!/usr/bin/env bash
# Scan shift simulation
set -u
set -o pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 LEVEL [NETLIST]" >&2
  exit 2
fi
level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${CHECK_OUT:-build/checks}/scan_shift/$level
simulator=${CHECK_SIMULATOR:-$root/tools/xbar_checks_sim.sh}
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "scan_shift: $*"
  echo "FAIL: scan shift of $level"
  exit 1
}

# A level's netlist: the routed one, else the placed one
netlist_of() {
  local name=$1
  local file
  for file in ${CHECK_BUILD:-build}/$name/final/$name.v ${CHECK_BUILD:-build}/$name/orfs/results/asap7/$name/base/${name}_placed.v; do
    if [ -f "$file" ]; then
      echo "$file"
      return 0
    fi
  done
  return 1
}

# Find the level's netlist and those of the blocks it instantiates
netlist=${2:-$(netlist_of "$level")} || fail "no netlist of $level under build/$level/final or its placed results"
[ -s "$netlist" ] || fail "cannot read $netlist"
grep -q "^module $level\b" "$netlist" || fail "$netlist has no module $level"
echo "scan_shift: netlist $netlist"
netlists=("$netlist")
for block in $(awk '/^module /{sub(/\(.*/, "", $2); defined[$2] = 1}
                    /^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(/ && $1 !~ /_ASAP7_75t_/ {used[$1] = 1}
                    END {for (name in used) if (!(name in defined) && name !~ /^(module|input|output|inout|wire|assign)$/) print name}' "$netlist"); do
  file=$(netlist_of "$block") || fail "$level instantiates $block, which has no netlist under build/$block"
  echo "scan_shift: block $block from $file"
  netlists+=("$file")
done

# Build cell models from the slow Liberty files of every threshold voltage
libraries=$(for family in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123; do
  for vt in L R SL; do
    ls "$liberty_dir"/asap7sc7p5t_${family%_*}_${vt}VT_SS_nldm_${family#*_}.lib* 2>/dev/null
  done
done)
[ "$(echo "$libraries" | wc -w)" -eq 15 ] || fail "expected 15 slow Liberty files in $liberty_dir"
echo "scan_shift: building cell models from $(echo "$libraries" | wc -w) Liberty files"
script=$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' "$library"; done)
yosys -q -p "$script write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || fail "cell models failed, see $out/cells.log"

# Model every integrated clock gate, which read_liberty leaves out
gates=$(awk '/^ *cell *\(/ {gsub(/[()]/, "", $2); cell = $2}
             /clock_gating_integrated_cell/ {print cell, $3}' $(echo "$libraries" | grep SEQ) | tr -d ';')
[ -n "$gates" ] || fail "no clock gate found in the Liberty files"
echo "$gates" | while read -r cell kind; do
  if [ "$kind" != latch_posedge_precontrol ]; then
    echo "$cell is a $kind gate, which has no model here" >&2
    exit 1
  fi
  cat <<EOF
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done > "$out/clock_gates.v" || fail "clock gate models failed"
echo "scan_shift: $(grep -c ^module "$out/clock_gates.v") clock gate models"

# Give physical cells empty models
grep -ohE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | sort -u \
  | awk '{print "module " $1 " ();\nendmodule"}' > "$out/physical.v"

# Count chains and flops through the hierarchy
chains=$(awk -v top="$level" '/^module /{sub(/\(.*/, "", $2); module = $2}
  module == top && /^ *input +\[[0-9]+:0\] +scan_in *;/ {match($0, /\[[0-9]+/); print substr($0, RSTART + 1, RLENGTH - 1) + 1}' "$netlist")
[ -n "$chains" ] || fail "$netlist has no scan_in bus on $level"
read -r scan_flops plain_flops spare_flops < <(awk -v top="$level" '
  /^module /{sub(/\(.*/, "", $2); module = $2; next}
  /^ *[A-Za-z_][A-Za-z0-9_]* +spare_[^ ]* *\(.*\.CLK\(spare_/ {count[module, "spare"]++; types[module] = types[module] " spare"; next}
  /^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(/ && $1 !~ /^(module|input|output|inout|wire|assign)$/ {count[module, $1]++; types[module] = types[module] " " $1}
  function flops(name, kind,    total, n, list, i, seen) {
    n = split(types[name], list, " ")
    for (i = 1; i <= n; i++) {
      if (list[i] in seen) continue
      seen[list[i]] = 1
      if (list[i] == "spare") total += (kind == "spare") ? count[name, list[i]] : 0
      else if (kind == "scan" && list[i] ~ /^SDF/) total += count[name, list[i]]
      else if (kind == "plain" && list[i] ~ /^DFF/) total += count[name, list[i]]
      else if (list[i] in types) total += count[name, list[i]] * flops(list[i], kind)
    }
    return total
  }
  END {print flops(top, "scan") + 0, flops(top, "plain") + 0, flops(top, "spare") + 0}' "${netlists[@]}")
echo "scan_shift: $chains chains, $scan_flops scan flops, $plain_flops flops without scan, $spare_flops spare flops with their clock tied low left out"
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $level"
[ "$plain_flops" -eq 0 ] || fail "$plain_flops flops have no scan input"

# Name the design under test and list the sources
echo "\`define SCAN_DUT $level" > "$out/dut.vh"
{
  echo "$out/cells.v"
  echo "$out/clock_gates.v"
  echo "$out/physical.v"
  printf '%s\n' "${netlists[@]}"
  echo "$out/dut.vh"
  echo "scripts/scan_shift_sim.sv"
} > "$out/files.f"

# Shift every chain
echo "scan_shift: simulating, log in $out/sim.log"
"$simulator" "$out/files.f" scan_shift_tb CHAINS="$chains" MAX_LENGTH="$scan_flops" 2>&1 \
  | tee "$out/sim.log" | grep --line-buffered "^scan_shift:"
status=$?
[ "$status" -eq 0 ] || { grep -v "^scan_shift:" "$out/sim.log" | tail -n 15; fail "the simulation ended with status $status"; }
grep -q "^scan_shift: every chain shifted clean" "$out/sim.log" || fail "the simulation gave no verdict"

# Every chain once, and every scan flop on a chain
measured=$(grep -c "^scan_shift: chain [0-9]* length " "$out/sim.log")
[ "$measured" -eq "$chains" ] || fail "$measured of $chains chains reported"
total=$(awk '/^scan_shift: chain [0-9]+ length /{sum += $5} END {print sum + 0}' "$out/sim.log")
[ "$total" -eq "$scan_flops" ] || fail "the chains hold $total flops of $scan_flops"

# Every SDFH stage has only QN, so a chain of them inverts once per flop
odd=$(awk '/^scan_shift: chain [0-9]+ length /{if (($5 % 2 == 1) != ($7 == "odd")) n++} END {print n + 0}' "$out/sim.log")
echo "scan_shift: $odd chains whose inversions differ from their flop count's parity"

echo "scan_shift: $chains chains hold all $total scan flops"
echo "PASS: scan shift of $level"
