#!/usr/bin/env python3
import argparse
import re
import sys

PARTITIONS = ("spf_bank", "spf_replay")

# the bench drives these, and the wrapper ties every other input low
DRIVEN = ["clk", "cfg_clk", "rst_n", "cfg_rst_n", "test_mode", "scan_en"]


class ScanError(Exception):
    pass


# chain definition as written by scripts/scan_definition.py
def read_definition(path):
    chains = {}
    flops = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "chain" and len(fields) == 7:
                chains[int(fields[1])] = dict(scan_in=fields[2], scan_out=fields[3], clock=fields[4],
                                              length=int(fields[5]), inverted=int(fields[6]))
                flops[int(fields[1])] = []
                continue
            if fields[0] == "flop" and len(fields) == 9:
                members = flops[int(fields[1])]
                if int(fields[2]) != len(members):
                    raise ScanError(f"{path}:{number}: position {fields[2]} out of order")
                members.append(dict(name=fields[3], cell=fields[4], input=fields[5], output=fields[6],
                                    state=int(fields[7]), inverts=int(fields[8])))
                continue
        except (KeyError, ValueError):
            pass
        raise ScanError(f"{path}:{number}: unreadable line {line!r}")
    if not chains:
        raise ScanError(f"{path} defines no chain")
    for chain, members in flops.items():
        if len(members) != chains[chain]["length"]:
            raise ScanError(f"{path}: chain {chain} lists {len(members)} flops, its header {chains[chain]['length']}")
    return chains, flops


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror}")
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M)
    flops = re.findall(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(", text, re.M)
    instances = re.findall(rf"^\s*({'|'.join(PARTITIONS)})\s+(\\\S+|\w+)\s*\(", text, re.M)
    return ports, {name.lstrip("\\") for name in flops}, [(module, name.lstrip("\\")) for module, name in instances]


# a name in a hierarchical reference, escaped where it is no plain identifier
def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def prepare(level, out, definition):
    chains, flops = read_definition(definition)
    numbers = sorted(chains)
    if numbers != list(range(len(numbers))):
        raise ScanError(f"{definition}: chains {numbers} are not numbered from 0 without a gap")

    # every scan flop of the netlists, partitions' flops through their instances, stands in the definition
    ports, own, instances = read_netlist(f"{out}/{level}.v")
    present = set(own)
    for module, instance in instances:
        _, inside, _ = read_netlist(f"{out}/{module}.v")
        present |= {f"{instance}/{name}" for name in inside}
    listed = [flop["name"] for chain in numbers for flop in flops[chain]]
    missing = sorted(present - set(listed))
    extra = sorted(set(listed) - present)
    if missing:
        raise ScanError(f"{level}: {len(missing)} scan flops of the netlist not in {definition}, first {missing[0]}")
    if extra:
        raise ScanError(f"{level}: {len(extra)} flops of {definition} not in the netlist, first {extra[0]}")
    if len(listed) != len(set(listed)):
        raise ScanError(f"{definition} lists a flop twice")
    print(f"{level}: {len(present)} scan flops, all in {definition} once")

    with open(f"{out}/lengths.txt", "w") as lengths:
        for chain in numbers:
            lengths.write(f"{chain} {chains[chain]['length']}\n")

    # wrapper with the bench's fixed ports
    width = len(numbers)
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

    # the scan output of every flop in definition order, read by hierarchical reference
    with open(f"{out}/scan_probe.sv", "w") as probe:
        probe.write(f"module scan_probe (\n  output logic [{len(listed) - 1}:0] state\n);\n\n")
        index = 0
        for chain in numbers:
            for flop in flops[chain]:
                path = ".".join(reference(part) for part in flop["name"].split("/"))
                probe.write(f"  assign state[{index}] = scan_shift_tb.u_dut.u_{level}.{path}.{flop['output']};\n")
                index += 1
        probe.write("\nendmodule\n")
    longest = max(chains[chain]["length"] for chain in numbers)
    print(f"{level}: {width} chains, longest {longest}, {len(listed)} flops probed")


def check(out, definition):
    chains, flops = read_definition(definition)
    numbers = sorted(chains)
    width = len(numbers)
    total = sum(len(flops[chain]) for chain in numbers)

    # one line per cycle: scan_in as driven and scan_out as sampled, most significant bit first, and in the last
    # cycles the scan output of every flop in definition order
    driven = []
    sampled = []
    snapshots = []
    for line in open(f"{out}/trace.txt"):
        fields = line.split()
        if len(fields) not in (2, 3) or len(fields[0]) != width or len(fields[1]) != width:
            raise ScanError(f"{out}/trace.txt: unreadable line {line.strip()[:80]!r}")
        if len(fields) == 3:
            if len(fields[2]) != total:
                raise ScanError(f"{out}/trace.txt: {len(fields[2])} flop states, the definition has {total}")
            snapshots.append((len(driven), fields[2]))
        driven.append(fields[0][::-1])
        sampled.append(fields[1][::-1])
    cycles = len(driven)
    longest = max(chains[chain]["length"] for chain in numbers)
    if cycles < longest + 64:
        raise ScanError(f"trace has {cycles} cycles, too few for a chain of {longest}")
    if len(snapshots) < 16 or snapshots[0][0] <= longest:
        raise ScanError(f"trace has {len(snapshots)} flop snapshots after the chains are loaded, 16 or more needed")

    failures = 0
    index = 0
    for chain in numbers:
        length = chains[chain]["length"]
        inverted = chains[chain]["inverted"]
        pattern = [driven[cycle][chain] for cycle in range(cycles)]
        output = [sampled[cycle][chain] for cycle in range(cycles)]
        if any(value not in "01" for value in pattern):
            raise ScanError(f"chain {chain}: scan_in was not driven")

        # the pattern must come out at the chain's length with the definition's polarity, and nowhere else
        found = [
            (delay, flipped)
            for delay in range(cycles - 64)
            for flipped in (0, 1)
            if fits(pattern, output, delay, flipped)
        ]
        problems = []
        if found != [(length, inverted)]:
            wanted = f"{'inverted' if inverted else 'true'} after {length}"
            if not found:
                problems.append(f"the pattern never comes out at scan_out, not {wanted}")
            else:
                fits_found = ", ".join(f"{'inverted' if flipped else 'true'} after {delay}" for delay, flipped in found)
                problems.append(f"the pattern comes out {fits_found} flops, not {wanted}")

        # after cycle c every flop at position p holds the bit driven in cycle c - 1 - p
        misplaced = []
        for position, flop in enumerate(flops[chain]):
            observed = [state[index] for _, state in snapshots]
            flipped = flop["state"] ^ (flop["output"] == "QN")
            expected = [str(int(pattern[cycle - 1 - position]) ^ flipped) for cycle, _ in snapshots]
            if observed != expected:
                misplaced.append((position, flop["name"], index))
            index += 1
        for position, name, probe in misplaced[:6]:
            problems.append(f"{name} listed at position {position}: {locate(pattern, snapshots, probe)}")
        if len(misplaced) > 6:
            problems.append(f"{len(misplaced) - 6} more flops not at their listed positions")

        if not problems:
            print(f"chain {chain:2d}  {length:5d} flops  pass  ({cycles - length} bits at scan_out, every flop at its "
                  f"position in {len(snapshots)} cycles)")
            continue
        failures += 1
        print(f"chain {chain:2d}  {length:5d} flops  FAIL")
        for problem in problems:
            print(f"    {problem}")
    return failures


def fits(pattern, output, delay, inverted):
    for cycle in range(delay, len(output)):
        value = output[cycle]
        if value not in "01" or (int(value) ^ inverted) != int(pattern[cycle - delay]):
            return False
    return True


# where the bits seen at one flop's output actually come from in its chain
def locate(pattern, snapshots, index):
    observed = [state[index] for _, state in snapshots]
    if any(value not in "01" for value in observed):
        return "its output is unknown"
    first = snapshots[0][0]
    matches = [
        f"position {position} (output {'inverted' if flipped else 'true'})"
        for position in range(first)
        for flipped in (0, 1)
        if all(int(observed[number]) ^ flipped == int(pattern[cycle - 1 - position])
               for number, (cycle, _) in enumerate(snapshots))
    ]
    if not matches:
        return "it holds no position of this chain"
    return "it sits at " + " or ".join(matches[:3])


# a bad input for the order check: a copy of a definition with two neighbouring flops of one chain swapped
def swap(definition, chain, position, output):
    lines = open(definition).read().splitlines()
    rows = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["flop"] and fields[1] == str(chain) and fields[2] in (str(position), str(position + 1)):
            rows[int(fields[2])] = (number, fields)
    if len(rows) != 2:
        raise ScanError(f"{definition}: chain {chain} has no flops at positions {position} and {position + 1}")
    (first, first_fields), (second, second_fields) = rows[position], rows[position + 1]
    first_fields[3:5], second_fields[3:5] = second_fields[3:5], first_fields[3:5]
    lines[first] = " ".join(first_fields)
    lines[second] = " ".join(second_fields)
    with open(output, "w") as copy:
        copy.write("\n".join(lines) + "\n")
    print(f"chain {chain}: {first_fields[3]} and {second_fields[3]} swapped in {output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("level")
    prepare_command.add_argument("out")
    prepare_command.add_argument("definition")
    check_command = commands.add_parser("check")
    check_command.add_argument("out")
    check_command.add_argument("definition")
    swap_command = commands.add_parser("swap")
    swap_command.add_argument("definition")
    swap_command.add_argument("chain", type=int)
    swap_command.add_argument("position", type=int)
    swap_command.add_argument("output")
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            prepare(arguments.level, arguments.out, arguments.definition)
            return 0
        if arguments.command == "swap":
            swap(arguments.definition, arguments.chain, arguments.position, arguments.output)
            return 0
        failures = check(arguments.out, arguments.definition)
    except (ScanError, OSError, ValueError) as error:
        print(f"SCAN FAIL: {error}")
        return 1
    print("SCAN FAIL" if failures else "SCAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
