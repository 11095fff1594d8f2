#!/bin/bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

usage="usage: scripts/scan_shift.sh [--break CHAIN] [--checkpoint NAME] [--definition FILE] [--out DIR] spf_bank|spf_replay|spf_top"
break_chain=""
checkpoint=3_3_place
definition=""
out=""
while [ $# -gt 1 ]; do
  case $1 in
    --break) break_chain=$2 ;;
    --checkpoint) checkpoint=$2 ;;
    --definition) definition=$2 ;;
    --out) out=$2 ;;
    *) fail "$usage" ;;
  esac
  shift 2
done
if [ -n "$break_chain" ]; then
  [[ $break_chain =~ ^[0-9]+$ ]] || fail "--break needs a chain number"
fi
level=${1:-}
case $level in
  spf_bank | spf_replay) partitions="" ;;
  spf_top) partitions="spf_bank spf_replay" ;;
  *) fail "$usage" ;;
esac
designs="$partitions $level"

for tool in openroad yosys verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
export TMPDIR=/tmp
# the flow's folder of one revision
flow_dir=${FLOW_DIR:-build/flow}
threads=${SCAN_THREADS:-4}

if [ -z "$out" ]; then
  out=build/scan/$level
  if [ -n "$break_chain" ]; then
    out=$out/break_$break_chain
  fi
fi
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# netlists from the databases, the partitions' own at the top
for design in $designs; do
  database=$flow_dir/$design/$checkpoint.odb
  [ -f "$database" ] || fail "$database not found"
  breaking=""
  if [ "$design" = "$level" ]; then
    breaking=$break_chain
  fi
  SCAN_DB=$database SCAN_CHAINS=$flow_dir/$design/scan_chains.txt SCAN_BREAK=$breaking \
    SCAN_NETLIST=$out/$design.v \
    timeout 600 openroad -no_init -no_splash -exit -threads "$threads" scripts/scan_netlist.tcl \
    > "$out/netlist_$design.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q '^\[ERROR\|^Error' "$out/netlist_$design.log" || [ ! -s "$out/$design.v" ]; then
    tail -n 3 "$out/netlist_$design.log"
    fail "openroad could not write the netlist of $design (status $status, see $out/netlist_$design.log)"
  fi
  grep '^chain' "$out/netlist_$design.log"
done

# chain definitions traced in the same databases, unless one is given
if [ -z "$definition" ]; then
  given=""
  for design in $designs; do
    timeout 600 openroad -python -no_init -no_splash -exit scripts/scan_definition.py "$design" \
      "$flow_dir/$design/$checkpoint.odb" "$out/${design}_scan.txt" $given > "$out/definition_$design.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$out/${design}_scan.txt" ]; then
      tail -n 3 "$out/definition_$design.log"
      fail "the chains of $design could not be traced (status $status, see $out/definition_$design.log)"
    fi
    given+=" --partition $design=$out/${design}_scan.txt"
  done
  definition=$out/${level}_scan.txt
fi
[ -s "$definition" ] || fail "$definition not found"
echo "chain definition: $definition"

python3 scripts/scan_chains.py prepare "$level" "$out" "$definition" || exit 1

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
flops=$(grep -c '^flop ' "$definition")
netlists=""
for design in $designs; do
  netlists+=" $out/$design.v"
done
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -GCHAINS="$chains" -GCYCLES="$cycles" -GFLOPS="$flops" --Mdir "$out/sim" -o scan_sim \
  "$out/cells.v" tb/cells/*.v tb/macros/*.sv $netlists "$out/scan_dut.sv" "$out/scan_probe.sv" \
  tests/scan/scan_shift_tb.sv > "$out/compile.log" 2>&1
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

echo "$level: $chains chains of the $checkpoint netlist shifted for $cycles cycles at 10 ns"
python3 scripts/scan_chains.py check "$out" "$definition"
status=$?
echo "run time $((SECONDS - start)) s"
exit $status
