#!/bin/sh
# ============================================================================
# run.sh : build and run one model configuration
# ============================================================================
#
# run.sh NAME MODEL EXPECT [NAME=VALUE | /SED/EXPRESSION/ ...]
#
# EXPECT is "pass", or the message that the planted fault must raise.

set -u

name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-4}
work=$build/$name

rm -rf "$work"
mkdir -p "$work"
cp "$model" "$work/model.m"

# constants and planted faults
for edit in "$@"; do
  case $edit in
    /*)
      sed -i "s$edit" "$work/model.m"
      if cmp -s "$model" "$work/model.m"; then
        echo "$name: FAIL, planted edit $edit matched nothing"
        exit 1
      fi
      ;;
    *=*)
      constant=${edit%%=*}
      value=${edit#*=}
      sed -i "s/^\(  $constant *: *\)[^;]*;/\1$value;/" "$work/model.m"
      if ! grep -q "^  $constant *: *$value;" "$work/model.m"; then
        echo "$name: FAIL, no constant $constant in $model"
        exit 1
      fi
      ;;
  esac
done

# verifier
if ! rumur --threads "$threads" --output "$work/verifier.c" "$work/model.m" > "$work/rumur.log" 2>&1; then
  echo "$name: FAIL, rumur did not translate the model"
  cat "$work/rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$work/verifier" "$work/verifier.c" -lpthread > "$work/cc.log" 2>&1; then
  echo "$name: FAIL, the verifier did not compile"
  cat "$work/cc.log"
  exit 1
fi

# search
start=$(date +%s)
timeout "$limit" "$work/verifier" > "$work/result.txt" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/result.txt" | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$work/result.txt"; then
    echo "$name: pass, $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $work/result.txt"
  grep -A2 'error trace for the error' "$work/result.txt"
  exit 1
fi

if [ $status -ne 0 ] && grep -A2 'error trace for the error' "$work/result.txt" | grep -q "$expect"; then
  echo "$name: planted fault found ($expect), $seconds s"
  exit 0
fi
echo "$name: FAIL, the planted fault was not reported as '$expect'"
grep -A2 'error trace for the error' "$work/result.txt"
exit 1
