#!/bin/sh
# Usage: run.sh NAME SOURCE EXPECT [CONSTANT=VALUE ...] [nolive]
# EXPECT is "pass", or a pattern that the counterexample's message must match.

name=$1
source=$2
expect=$3
shift 3

out=build/model
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIMEOUT:-300}
model=$out/$name.m
log=$out/$name.log

fail() {
  echo "$name: FAIL, $1"
  exit 1
}

command -v rumur > /dev/null 2>&1 || fail "rumur is not installed (Debian package rumur)"
command -v cc > /dev/null 2>&1 || fail "no C compiler"
[ -f "$source" ] || fail "missing $source"
mkdir -p "$out" || fail "cannot create $out"
cp "$source" "$model" || fail "cannot copy $source"

# constants and the liveness property are changed by substitution, so check each one took
for setting in "$@"; do
  case $setting in
    nolive)
      sed -i '/^liveness/d' "$model"
      ! grep -q '^liveness' "$model" || fail "liveness property not removed"
      ;;
    *=*)
      key=${setting%%=*}
      value=${setting#*=}
      grep -q "^  $key: [0-9]*;\$" "$model" || fail "no constant $key in $source"
      sed -i "s/^  $key: [0-9]*;\$/  $key: $value;/" "$model"
      grep -q "^  $key: $value;\$" "$model" || fail "constant $key not set"
      ;;
    *)
      fail "unknown setting $setting"
      ;;
  esac
done

rumur --threads "$threads" --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1 \
  || fail "model does not translate, see $out/$name.rumur.log"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 \
  || fail "verifier does not compile, see $out/$name.cc.log"

start=$(date +%s)
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | sed 's/^[[:space:]]*//')
message=$(grep -A2 -E 'error trace for the error|liveness property .* violated' "$log" \
  | grep -v -E '^(--)?$' | grep -v 'error trace for the error' | head -1 | sed 's/^[[:space:]]*//')

[ $status -ne 124 ] || fail "no result within ${limit} s"

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$summary" ]; then
    echo "$name: pass, $summary (${seconds} s)"
    exit 0
  fi
  fail "exit $status: ${message:-no result line}, see $log"
fi

if [ $status -ne 0 ] && [ -n "$message" ] && echo "$message" | grep -q -E "$expect"; then
  echo "$name: counterexample as expected: $message (${seconds} s)"
  exit 0
fi
if [ $status -eq 0 ]; then
  fail "no counterexample, expected one matching '$expect'"
fi
fail "exit $status with '${message:-no message}', expected '$expect', see $log"
