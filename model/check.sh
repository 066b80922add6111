#!/usr/bin/env bash
set -u

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# set the scenario constants, each of which must exist in the model
cp "$model" "$out/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key : .*;" "$out/$name.m"; then
    echo "FAIL $name: no constant $key in $model"
    exit 1
  fi
  sed -i "s/^  $key : .*;/  $key : $value;/" "$out/$name.m"
done

# generate and compile the verifier
echo "model $name: generating verifier ($*)"
if ! rumur --threads "$threads" --deadlock-detection off --colour off \
     --value-type int16_t --pack-state off --output "$out/$name.c" "$out/$name.m"; then
  echo "FAIL $name: rumur could not generate the verifier"
  exit 1
fi
if ! ${MODEL_CC:-gcc} -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
  echo "FAIL $name: the verifier did not compile"
  exit 1
fi

# run it under the time limit
echo "model $name: checking, limit ${limit} s on $threads threads"
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "FAIL $name: cut off after ${limit} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -aq 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states, ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: $(grep -a -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^\s*//')"
  echo "  trace in $out/$name.log"
  exit 1
fi
if [ $status -ne 0 ] && grep -a -A2 'error trace for' "$out/$name.log" | grep -aqF "$expect"; then
  echo "PASS $name: found the expected counterexample ($expect), ${seconds} s"
  exit 0
fi
if [ $status -eq 0 ]; then
  echo "FAIL $name: expected a counterexample ($expect), none found ($states)"
else
  echo "FAIL $name: other error: $(grep -a -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^\s*//')"
fi
exit 1
