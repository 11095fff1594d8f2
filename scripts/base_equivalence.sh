#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: base_equivalence.sh LEVEL}
commit=${BASE_COMMIT:?BASE_COMMIT is not set}
current=${CURRENT_DIR:-.}
out=${EQUIVALENCE_DIR:-build/equivalence}/$level
limit=${EQUIVALENCE_TIMEOUT:-900}

for tool in git yosys timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $level: $tool not found"
    exit 1
  fi
done

# frozen base RTL
if ! git rev-parse --quiet --verify "$commit^{commit}" > /dev/null; then
  echo "FAIL $level: commit $commit of the frozen base RTL is not in this clone (a shallow clone needs git fetch --unshallow)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/frozen"
if ! git archive "$commit" rtl designs | tar -x -C "$out/frozen"; then
  echo "FAIL $level: rtl and designs of commit $commit could not be read"
  exit 1
fi

# proof
LEVEL=$level FROZEN_DIR=$out/frozen CURRENT_DIR=$current \
  timeout "$limit" yosys -q -l "$out/equivalence.log" -c scripts/base_equivalence.tcl > "$out/result.txt" 2>&1
status=$?
cat "$out/result.txt"

if [ $status -eq 124 ]; then
  echo "FAIL $level: no result within $limit s"
  exit 1
fi
if [ $status -gt 128 ]; then
  echo "FAIL $level: yosys was stopped by signal $((status - 128))"
  exit 1
fi
if [ $status -ne 0 ]; then
  if ! grep -q "^FAIL $level:" "$out/result.txt"; then
    echo "FAIL $level: yosys exited with $status (see $out/equivalence.log)"
  fi
  exit 1
fi
if ! grep -q "^PASS $level:" "$out/result.txt"; then
  echo "FAIL $level: no result (see $out/equivalence.log)"
  exit 1
fi
exit 0
