#!/bin/bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

break_chain=""
if [ "${1:-}" = "--break" ]; then
  break_chain=${2:-}
  [[ $break_chain =~ ^[0-9]+$ ]] || fail "--break needs a chain number"
  shift 2
fi
level=${1:-}
case $level in
  spf_bank | spf_replay) designs="$level" ;;
  spf_top) designs="spf_top spf_bank spf_replay" ;;
  *) fail "usage: scripts/scan_shift.sh [--break CHAIN] spf_bank|spf_replay|spf_top" ;;
esac

for tool in openroad yosys verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
export TMPDIR=/tmp

out=build/scan/$level
if [ -n "$break_chain" ]; then
  out=$out/break_$break_chain
fi
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# netlists from the placed databases, the partitions' own at the top
for design in $designs; do
  database=build/flow/$design/3_3_place.odb
  [ -f "$database" ] || fail "$database not found"
  breaking=""
  if [ "$design" = "$level" ]; then
    breaking=$break_chain
  fi
  SCAN_DB=$database SCAN_CHAINS=build/flow/$design/scan_chains.txt SCAN_BREAK=$breaking \
    SCAN_NETLIST=$out/$design.v \
    timeout 300 openroad -no_init -no_splash -exit -threads 4 scripts/scan_netlist.tcl \
    > "$out/netlist_$design.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q '^\[ERROR\|^Error' "$out/netlist_$design.log" || [ ! -s "$out/$design.v" ]; then
    tail -n 3 "$out/netlist_$design.log"
    fail "openroad could not write the netlist of $design (status $status, see $out/netlist_$design.log)"
  fi
  grep '^chain' "$out/netlist_$design.log"
done

python3 scripts/scan_chains.py prepare "$level" "$out" || exit 1

# cell functions from the slow-corner Liberty. it leaves out the clock gate, whose model is the bench's own.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_SS_nldm_*.lib*) ||
  fail "ASAP7 Liberty files missing"
commands=""
for library in $libraries; do
  commands+="read_liberty -ignore_miss_func $library; "
done
timeout 300 yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" > /dev/null 2>&1 ||
  fail "yosys could not write the cell models (see $out/cells.log)"

# simulation
chains=$(wc -l < "$out/lengths.txt")
longest=$(sort -n -k 2 "$out/lengths.txt" | tail -n 1 | cut -d ' ' -f 2)
cycles=$((longest + 256))
netlists=""
for design in $designs; do
  netlists+=" $out/$design.v"
done
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -GCHAINS="$chains" -GCYCLES="$cycles" --Mdir "$out/sim" -o scan_sim \
  "$out/cells.v" tb/cells/*.v tb/macros/*.sv $netlists "$out/scan_dut.sv" tests/scan/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/sim/scan_sim" ]; then
  grep -m 10 '%Error' "$out/compile.log"
  fail "verilator could not build $level (status $status, see $out/compile.log)"
fi

timeout 300 "$out/sim/scan_sim" +trace="$out/trace.txt" > "$out/run.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q '%Error\|%Fatal' "$out/run.log"; then
  tail -n 5 "$out/run.log"
  fail "the simulation stopped with status $status (see $out/run.log)"
fi

echo "$level: $chains chains shifted for $cycles cycles at 10 ns"
python3 scripts/scan_chains.py check "$out"
status=$?
echo "run time $((SECONDS - start)) s"
exit $status
