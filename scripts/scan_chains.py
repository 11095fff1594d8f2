#!/usr/bin/env python3
import argparse
import re
import sys

FLOW_DIR = "build/flow"

# chains at each level and where they live: (port bit, design, chain in that design)
CHAIN_MAP = {
    "spf_bank": [(bit, "spf_bank", bit) for bit in range(4)],
    "spf_replay": [(bit, "spf_replay", bit) for bit in range(4)],
    "spf_top": [(bit, "spf_bank", bit % 4) for bit in range(16)]
    + [(bit, "spf_replay", bit - 16) for bit in range(16, 20)]
    + [(bit, "spf_top", bit) for bit in range(20, 24)],
}

# the bench drives these, and the wrapper ties every other input low
DRIVEN = ["clk", "cfg_clk", "rst_n", "cfg_rst_n", "test_mode", "scan_en"]


class ScanError(Exception):
    pass


def read_chains(design):
    path = f"{FLOW_DIR}/{design}/scan_chains.txt"
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScanError(f"{path}:{number}: not 'chain position instance': {line!r}")
        members = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(members):
            raise ScanError(f"{path}:{number}: position {fields[1]} out of order")
        members.append(fields[2].replace("\\", ""))
    return chains


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror}")
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M)
    flops = re.findall(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M)
    return ports, {name.lstrip("\\") for name in flops}


def prepare(level, out):
    chain_map = CHAIN_MAP[level]
    designs = sorted({design for _, design, _ in chain_map})

    # every scan flop of each netlist stands in its chain file, and nothing else does
    chains = {}
    for design in designs:
        chains[design] = read_chains(design)
        _, flops = read_netlist(f"{out}/{design}.v")
        listed = {name for members in chains[design].values() for name in members}
        missing = sorted(flops - listed)
        extra = sorted(listed - flops)
        if missing:
            raise ScanError(f"{design}: {len(missing)} scan flops on no chain, first {missing[0]}")
        if extra:
            raise ScanError(f"{design}: {len(extra)} chain members not in the netlist, first {extra[0]}")
        print(f"{design}: {len(flops)} scan flops, all on chains {sorted(chains[design])}")

    with open(f"{out}/lengths.txt", "w") as lengths:
        for bit, design, chain in chain_map:
            if chain not in chains[design]:
                raise ScanError(f"{design} has no chain {chain}")
            lengths.write(f"{bit} {len(chains[design][chain])}\n")

    # wrapper with the bench's fixed ports
    ports, _ = read_netlist(f"{out}/{level}.v")
    width = len(chain_map)
    names = {name for _, _, name in ports}
    for name in ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in names:
            raise ScanError(f"{level} has no port {name}")
    connections = []
    for direction, msb, name in ports:
        if name in DRIVEN or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            bits = int(msb) + 1 if msb else 1
            connections.append(f"    .{name}({bits}'b0)")
        else:
            connections.append(f"    .{name}()")
    with open(f"{out}/scan_dut.sv", "w") as wrapper:
        wrapper.write("module scan_dut (\n")
        wrapper.write("".join(f"  input  logic {name},\n" for name in DRIVEN))
        wrapper.write(f"  input  logic [{width - 1}:0] scan_in,\n")
        wrapper.write(f"  output logic [{width - 1}:0] scan_out\n")
        wrapper.write(");\n\n")
        wrapper.write(f"  {level} u_{level} (\n")
        wrapper.write(",\n".join(connections))
        wrapper.write("\n  );\n\nendmodule\n")
    print(f"{level}: {width} chains, longest {max(len(chains[d][c]) for _, d, c in chain_map)}")


def check(out):
    expected = {}
    for line in open(f"{out}/lengths.txt"):
        fields = line.split()
        expected[int(fields[0])] = int(fields[1])

    # one line per cycle: scan_in as driven, then scan_out as sampled, both most significant bit first
    driven = []
    sampled = []
    for line in open(f"{out}/trace.txt"):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != len(expected) or len(fields[1]) != len(expected):
            raise ScanError(f"{out}/trace.txt: unreadable line {line.strip()!r}")
        driven.append(fields[0][::-1])
        sampled.append(fields[1][::-1])
    cycles = len(driven)
    longest = max(expected.values())
    if cycles < longest + 64:
        raise ScanError(f"trace has {cycles} cycles, too few for a chain of {longest}")

    failures = 0
    for bit in sorted(expected):
        length = expected[bit]
        pattern = [driven[cycle][bit] for cycle in range(cycles)]
        output = [sampled[cycle][bit] for cycle in range(cycles)]
        if any(value not in "01" for value in pattern):
            raise ScanError(f"chain {bit}: scan_in was not driven")

        # every flop inverts, and the pattern must fit at the chain's length and nowhere else
        found = [
            (delay, inverted)
            for delay in range(cycles - 64)
            for inverted in (0, 1)
            if chain_delay(pattern, output, delay, inverted)
        ]
        if found == [(length, length % 2)]:
            print(f"chain {bit:2d}  {length:5d} flops  pass  ({cycles - length} bits compared)")
            continue

        failures += 1
        wanted = f"{'inverted' if length % 2 else 'true'} after {length}"
        if not found:
            detail = "the pattern never comes out"
        else:
            fits = ", ".join(f"{'inverted' if inverted else 'true'} after {delay}" for delay, inverted in found)
            detail = f"the pattern comes out {fits} flops"
        print(f"chain {bit:2d}  {length:5d} flops  FAIL  {detail}, not {wanted}")
    return failures


def chain_delay(pattern, output, delay, inverted):
    for cycle in range(delay, len(output)):
        value = output[cycle]
        if value not in "01" or (int(value) ^ inverted) != int(pattern[cycle - delay]):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("level", choices=sorted(CHAIN_MAP))
    prepare_command.add_argument("out")
    check_command = commands.add_parser("check")
    check_command.add_argument("out")
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            prepare(arguments.level, arguments.out)
            return 0
        failures = check(arguments.out)
    except (ScanError, OSError, ValueError) as error:
        print(f"SCAN FAIL: {error}")
        return 1
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
