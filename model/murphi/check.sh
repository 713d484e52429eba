#!/bin/sh
# usage: check.sh MODEL NAME EXPECT [NAME=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.
set -u

model=$1
name=$2
expect=$3
shift 3
build=${BUILD:-../../build/murphi}
mkdir -p "$build"

source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $const: \)[^;]*;/\1$value;/" "$source"
  if ! grep -q "^  $const: $value;" "$source"; then
    echo "$name: FAIL, no constant $const in $model"
    exit 1
  fi
done

deadlock=stuttering
if grep -q '^liveness' "$source"; then
  deadlock=stuck
fi
if ! rumur --quiet --colour off --threads "${THREADS:-4}" --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$source" > "$build/$name.log" 2>&1; then
  echo "$name: FAIL, model does not translate"
  exit 1
fi
if ! ${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$build/$name.log" 2>&1; then
  echo "$name: FAIL, verifier does not compile"
  exit 1
fi

start=$(date +%s)
timeout "${LIMIT:-300}" "$build/$name" --colour off >> "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, over ${LIMIT:-300} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: fails as expected ($expect) after $states states"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", see $build/$name.log"
exit 1
