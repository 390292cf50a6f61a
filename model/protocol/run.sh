#!/bin/sh
# run.sh MODEL VARIANT EXPECT OUTDIR [SED]
# EXPECT is "pass", or a message that the broken variant must report
# SED is an extra edit of the model's constants, used to cut a variant down
set -u
model=$1
variant=$2
expect=$3
out=$4
edit=${5:-}
name=$(basename "$model" .m)_$variant
mkdir -p "$out"

sed -e "s/^  VARIANT : 0;/  VARIANT : $variant;/" -e "${edit:-p;d}" "$model" > "$out/$name.m"
if ! grep -q "^  VARIANT : $variant;" "$out/$name.m"; then
  echo "FAIL $name: model has no VARIANT constant"
  exit 1
fi
rumur --threads 1 --output "$out/$name.c" "$out/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }

# an undecided run is a failure
start=$(date +%s)
timeout "${MODEL_TIMEOUT:-300}" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
summary="$name: ${states:-?} states, ${seconds} s"

if [ $status -eq 124 ]; then
  echo "FAIL $summary, timed out"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $summary, no error"
    exit 0
  fi
  echo "FAIL $summary, see $out/$name.log"
  grep -m 3 -A 2 "error trace for\|violated" "$out/$name.log"
  exit 1
fi
if [ $status -ne 0 ] && grep -q -F -- "$expect" "$out/$name.log"; then
  echo "PASS $summary, fails as expected: $expect"
  exit 0
fi
echo "FAIL $summary, expected to report: $expect"
grep -m 3 -A 2 "error trace for\|violated" "$out/$name.log"
exit 1
