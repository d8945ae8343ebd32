#!/bin/bash
# Usage: tests/mutants/run.sh [JOBS [NAME...]]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$here/../../build/mutant-proofs
jobs=${1:-1}
shift || true

for tool in yosys yosys-abc python3 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "mutant-proofs: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# SELECTION
mkdir -p "$out"
list=$out/selected.txt
: > "$list"
while read -r name top patch expect seconds; do
  case $name in ''|'#'*) continue ;; esac
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    echo "$name $top $patch $expect $seconds" >> "$list"
  fi
done < "$here/proofs.txt"
if [ ! -s "$list" ]; then
  echo "mutant-proofs: no proof selected"
  echo "0 passed, 1 failed"
  exit 1
fi

# PROOFS
xargs -P "$jobs" -L 1 bash "$here/prove.sh" < "$list" > "$out/run.log" 2>&1

passed=0
failed=0
while read -r name top patch expect seconds; do
  verdict=$(cat "$out/$name/verdict" 2>/dev/null || echo "FAIL did not run")
  echo "$name ($top, expected $expect): $verdict"
  if [ "${verdict%% *}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$list"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
