#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/murphi
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "rumur not found (Debian package rumur)"
  exit 1
fi

failed=0
for model in buffer_halves xbar_broadcast; do
  log=$build/$model.log

  if ! rumur --threads 4 --colour off --output "$build/$model.c" "$root/model/murphi/$model.m"; then
    echo "$model: rumur failed"
    failed=1
    continue
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "$model: compile failed"
    failed=1
    continue
  fi

  start=$SECONDS
  timeout 300 "$build/$model" > "$log" 2>&1
  code=$?
  seconds=$((SECONDS - start))
  states=$(grep -o '[0-9]* states' "$log" | tail -n 1)

  # a verifier exits 0 only when every invariant, assertion and liveness property held
  if [ $code -eq 124 ]; then
    result="FAIL (past five minutes)"
    failed=1
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
    result="FAIL ($(grep -m 1 -E 'failed|violated|deadlock|Assertion' "$log" | sed -e 's/^[[:space:]]*//' -e 's/:$//'))"
    failed=1
  else
    result="no error"
  fi
  printf '%-16s %-18s %4d s  %s\n' "$model" "${states:-? states}" "$seconds" "$result"
done

if [ $failed -ne 0 ]; then
  echo "model check FAILED, logs in $build"
  exit 1
fi
echo "model check passed"
