#!/usr/bin/env python3
"""Hand-off views: each level's pins agree across its LEF, its Liberty views and its netlist.

For each level folder given (as `make views` writes them), the check reads
  <level>.lef        the macro's size and its pins (signal pins, and supply pins by USE),
  <level>_<C>.lib    for each corner C named, the cell's pins (buses expanded by their range),
  <level>.v          the ports of the module named <level>,
and fails unless every view is present and parses, the LEF's signal pins, every Liberty
view's pins and the netlist's ports are the same set of names, every Liberty view gives each
pin the same direction as the netlist, the LEF has VDD and VSS, and no Liberty view declares
the LEF's supply pins as signal pins (a timing tool would read them as unconnected inputs). It also checks each file
against SHA256SUMS in the views folder when that file is there. It prints one PASS or FAIL
line an item and ends non-zero on any FAIL. It does not judge timing, geometry or the GDS.
"""
import argparse
import hashlib
import os
import re
import sys

failures = 0


def verdict(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {text}")


def expand(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def lef_pins(path, level):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    signals, supplies = {}, set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            signals[name] = direction.group(1).lower() if direction else None
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
    if declared != len(signals) + len(supplies):
        raise ValueError(f"{declared} PIN statements, {len(signals) + len(supplies)} parsed")
    return (float(size.group(1)), float(size.group(2))), signals, supplies


def liberty_pins(path, level):
    text = open(path).read()
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(level)}"?\s*\)', text)
    if not cell:
        raise ValueError(f"no cell {level}")
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        first = re.search(r"bit_from\s*:\s*(\d+)", body)
        last = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not first or not last:
            raise ValueError(f"type {match.group(1)} without bit_from/bit_to")
        types[match.group(1)] = (first.group(1), last.group(1))
    pins = {}
    # Walk the cell's groups by braces, so that a bus's member pins are not counted twice.
    position = text.index("{", cell.end())
    depth, index, bus = 0, position, None
    group = re.compile(r'\b(bus|pin|bundle)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
            index += 1
            continue
        if char == "}":
            depth -= 1
            if bus and depth == bus[1]:
                bus = None
            if depth == 0:
                break
            index += 1
            continue
        match = group.match(text, index)
        if match and depth == 1:
            kind, name = match.group(1), match.group(2).strip()
            close = matching_brace(text, match.end() - 1)
            body = text[match.end():close]
            direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", body, re.M)
            direction = direction.group(1) if direction else None
            if kind == "bus":
                bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?\s*;', body)
                if not bus_type or bus_type.group(1) not in types:
                    raise ValueError(f"bus {name} without a known bus_type")
                for bit in expand(name, *types[bus_type.group(1)]):
                    pins[bit] = direction
            elif kind == "pin":
                pins[name] = direction
            else:
                raise ValueError(f"bundle {name} is not read")
            index = close + 1
            continue
        index += 1
    if depth != 0:
        raise ValueError("unbalanced braces in the cell")
    return pins


def matching_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def netlist_ports(path, level):
    text = open(path).read()
    module = re.search(rf"^\s*module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^\s*endmodule",
                       text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {level}")
    listed = [name.strip().lstrip("\\") for name in module.group(1).split(",") if name.strip()]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                             module.group(2), re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not name:
                continue
            for bit in (expand(name, msb, lsb) if msb is not None else [name]):
                ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if set(listed) != declared:
        raise ValueError(f"port list and declarations differ: {sorted(set(listed) ^ declared)[:5]}")
    return ports


def compare(item, first_name, first, second_name, second):
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    text = f"{len(first)} pins in {first_name}, {len(second)} in {second_name}"
    if only_first or only_second:
        text += f"; only in {first_name}: {only_first[:4]} ({len(only_first)}),"
        text += f" only in {second_name}: {only_second[:4]} ({len(only_second)})"
    verdict(not only_first and not only_second, item, text)


def check_level(folder, level, corners):
    files = {"lef": os.path.join(folder, f"{level}.lef"), "v": os.path.join(folder, f"{level}.v")}
    for corner in corners:
        files[corner] = os.path.join(folder, f"{level}_{corner}.lib")
    for key, path in files.items():
        if not os.path.isfile(path):
            verdict(False, f"{level} files", f"missing {path}")
            return
    try:
        size, signals, supplies = lef_pins(files["lef"], level)
        verdict(True, f"{level} LEF", f"{size[0]:.3f} x {size[1]:.3f} um, {len(signals)} signal "
                f"pins, supplies {', '.join(sorted(supplies)) or 'none'}")
    except ValueError as error:
        verdict(False, f"{level} LEF", f"unparsed: {error}")
        return
    verdict({"VDD", "VSS"} <= supplies, f"{level} LEF supplies",
            f"{', '.join(sorted(supplies)) or 'none'} (VDD and VSS wanted)")
    try:
        ports = netlist_ports(files["v"], level)
    except ValueError as error:
        verdict(False, f"{level} netlist", f"unparsed: {error}")
        return
    compare(f"{level} LEF and netlist", "LEF", signals, "netlist", ports)
    lef_directions = {"input": "input", "output": "output", "inout": "inout"}
    mismatched = sorted(pin for pin, direction in signals.items()
                        if pin in ports and lef_directions.get(direction) != ports[pin])
    verdict(not mismatched, f"{level} LEF directions",
            f"{len(mismatched)} pins differ from the netlist {mismatched[:4]}")
    for corner in corners:
        try:
            pins = liberty_pins(files[corner], level)
        except ValueError as error:
            verdict(False, f"{level} Liberty {corner}", f"unparsed: {error}")
            continue
        as_signals = sorted(supplies & set(pins))
        verdict(not as_signals, f"{level} Liberty {corner} supplies",
                f"{len(as_signals)} LEF supply pins declared as signal pins {as_signals}")
        pins = {pin: direction for pin, direction in pins.items() if pin not in supplies}
        compare(f"{level} Liberty {corner} and netlist", f"Liberty {corner}", pins, "netlist", ports)
        mismatched = sorted(pin for pin, direction in pins.items()
                            if pin in ports and direction != ports[pin])
        verdict(not mismatched, f"{level} Liberty {corner} directions",
                f"{len(mismatched)} pins differ from the netlist {mismatched[:4]}")


def check_sums(views):
    sums = os.path.join(views, "SHA256SUMS")
    if not os.path.isfile(sums):
        verdict(False, "checksums", f"no {sums}")
        return
    bad, count = [], 0
    for line in open(sums):
        if not line.strip():
            continue
        match = re.match(r"^([0-9a-f]{64})\s+\*?(\S+)$", line.strip())
        if not match:
            verdict(False, "checksums", f"unparsed line: {line.strip()}")
            return
        count += 1
        path = os.path.join(views, match.group(2))
        if not os.path.isfile(path):
            bad.append(match.group(2))
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != match.group(1):
            bad.append(match.group(2))
    verdict(count > 0 and not bad, "checksums", f"{count} files listed, {len(bad)} differ or are missing {bad[:4]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="the views folder, with one folder a level")
    parser.add_argument("--levels", nargs="+", default=["lin_slice", "thaw_lin"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--no-sums", action="store_true", help="skip SHA256SUMS (named in the output)")
    arguments = parser.parse_args()
    for level in arguments.levels:
        check_level(os.path.join(arguments.views, level), level, arguments.corners)
    if arguments.no_sums:
        print("SKIP  checksums: --no-sums given")
    else:
        check_sums(arguments.views)
    print(f"{'FAIL' if failures else 'PASS'}  views: {failures} items fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
