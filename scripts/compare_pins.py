import argparse
import os
import sys

import odb

SHOWN = 40


class PinError(Exception):
    pass


def open_block(path):
    if not os.path.isfile(path):
        raise PinError(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise PinError(f"{path} holds no design")
    return db, db.getChip().getBlock()


def shapes(bterm, units):
    found = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName() if box.getTechLayer() else "no layer"
            corners = " ".join(f"{value / units:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            found.append(f"{layer} ({corners})")
    return sorted(found)


def pins(block):
    units = block.getDefUnits()
    return {
        bterm.getName(): (bterm.getIoType().lower(), bterm.getSigType().lower(), shapes(bterm, units))
        for bterm in block.getBTerms()
    }


def describe(pin):
    direction, use, boxes = pin
    if len(boxes) > 3:
        boxes = boxes[:3] + [f"and {len(boxes) - 3} more"]
    return f"{direction} {use}, " + ", ".join(boxes or ["no shape"])


def compare(first_path, second_path):
    _, first = open_block(first_path)
    _, second = open_block(second_path)
    failures = []
    if first.getName() != second.getName():
        failures.append(f"FAIL design: {first.getName()} against {second.getName()}")
    if first.getDefUnits() != second.getDefUnits():
        raise PinError(f"database units differ: {first.getDefUnits()} against {second.getDefUnits()}")
    outlines = []
    for block in (first, second):
        die = block.getDieArea()
        units = block.getDefUnits()
        outlines.append(" ".join(f"{value / units:.3f}" for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())))
    if outlines[0] != outlines[1]:
        failures.append(f"FAIL outline: ({outlines[0]}) against ({outlines[1]})")

    first_pins = pins(first)
    second_pins = pins(second)
    for name in sorted(first_pins.keys() | second_pins.keys()):
        if name not in second_pins:
            failures.append(f"FAIL pin {name}: only in {first_path}")
        elif name not in first_pins:
            failures.append(f"FAIL pin {name}: only in {second_path}")
        elif first_pins[name] != second_pins[name]:
            failures.append(f"FAIL pin {name}: {describe(first_pins[name])} against {describe(second_pins[name])}")

    if failures:
        for line in failures[:SHOWN]:
            print(line)
        if len(failures) > SHOWN:
            print(f"and {len(failures) - SHOWN} more")
        plural = "s" if len(failures) > 1 else ""
        print(f"PINS DIFFER: {len(failures)} difference{plural} between {first_path} and {second_path}")
        return 1
    print(f"PINS MATCH: {first.getName()}, {len(first_pins)} pins and the outline ({outlines[0]}) "
          f"identical in {first_path} and {second_path}")
    return 0


# a bad input for the comparison: one pin moved along its edge in a copy of the database
def move(path, name, step, output):
    db, block = open_block(path)
    bterm = block.findBTerm(name)
    if bterm is None:
        raise PinError(f"{path} has no pin {name}")
    bpins = list(bterm.getBPins())
    if len(bpins) != 1 or len(bpins[0].getBoxes()) != 1:
        raise PinError(f"{name} must have exactly one shape to be moved")
    box = bpins[0].getBoxes()[0]
    die = block.getDieArea()
    distance = round(step * block.getDefUnits())
    along_y = box.xMin() == die.xMin() or box.xMax() == die.xMax()
    dx, dy = (0, distance) if along_y else (distance, 0)
    layer = box.getTechLayer()
    corners = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
    status = bpins[0].getPlacementStatus()
    odb.dbBPin.destroy(bpins[0])
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer, *corners)
    bpin.setPlacementStatus(status)
    odb.write_db(db, output)
    print(f"moved {name} by {step} um along its edge into {output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("first")
    compare_command.add_argument("second")
    move_command = commands.add_parser("move")
    move_command.add_argument("database")
    move_command.add_argument("pin")
    move_command.add_argument("output")
    move_command.add_argument("--step", type=float, default=1.0, help="um along the pin's edge")
    arguments = parser.parse_args()

    if arguments.command == "compare":
        return compare(arguments.first, arguments.second)
    return move(arguments.database, arguments.pin, arguments.step, arguments.output)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PinError, OSError) as error:
        print(f"PIN COMPARISON FAIL: {error}")
        sys.exit(1)
