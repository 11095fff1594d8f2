#!/bin/bash
set -u
cd "$(dirname "$0")/.."

design=${DESIGN:-designs/spf_top.json}
out=build/fourstate/$(basename "$design" .json)
mkdir -p "$out"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FOURSTATE FAIL: $tool not found"
    exit 1
  fi
done

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") || {
  echo "FOURSTATE FAIL: cannot read $design"
  exit 1
}

if ! iverilog -g2012 -o "$out/spf_fourstate.vvp" -s spf_fourstate_tb \
    tb/cells/*.v tb/macros/*.sv $files tests/fourstate/spf_fourstate_tb.sv > "$out/compile.log" 2>&1; then
  echo "FOURSTATE FAIL: iverilog could not compile the design (see $out/compile.log)"
  grep -m 10 -i "error\|sorry" "$out/compile.log"
  exit 1
fi

timeout 300 vvp -n "$out/spf_fourstate.vvp" "$@" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log" | grep -E "FOURSTATE" | head -8
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL: vvp exited with $status"
  exit 1
fi
if ! grep -q "^FOURSTATE PASS" "$out/run.log" || grep -q "FOURSTATE FAIL" "$out/run.log"; then
  exit 1
fi
exit 0
