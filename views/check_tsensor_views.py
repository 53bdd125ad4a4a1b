#!/usr/bin/env python3
# ============================================================================
# check_tsensor_views.py : sensor pins agree across LEF, Liberty, model
# ============================================================================
"""Compare the signal and supply pins of the sensor's LEF, its Liberty views
and its simulation model. Exit 1 on any difference or unreadable file.

Usage: check_tsensor_views.py [--lef F] [--lib F ...] [--model F]
"""

import argparse
import re
import sys

CELL = "mdc_tsensor"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def expand(name, high, low):
    if high is None:
        return [name]
    step = -1 if int(high) > int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def read_lef(path):
    text = open(path).read()
    macro = re.search(rf"MACRO {CELL}\b(.*?)\nEND {CELL}\b", text, re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {CELL}")
    signals, supplies = {}, {}
    for name, body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1(?=\s)", macro.group(1), re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if not direction or not re.search(r"LAYER \w+ ;\s*RECT", body):
            raise ValueError(f"{path}: pin {name} has no direction or no shape")
        kind = use.group(1) if use else "SIGNAL"
        if kind in ("POWER", "GROUND"):
            supplies[name] = kind
        else:
            signals[name] = direction.group(1).lower()
    return signals, supplies


def read_lib(path):
    text = open(path).read()
    cell = re.search(rf"cell \({CELL}\) \{{(.*)", text, re.S)
    if not cell:
        raise ValueError(f"{path}: no cell {CELL}")
    widths = {}
    for name, body in re.findall(r"type \((\w+)\) \{(.*?)\}", text, re.S):
        high = re.search(r"bit_from : (\d+)", body)
        low = re.search(r"bit_to : (\d+)", body)
        widths[name] = (high.group(1), low.group(1))
    signals, supplies = {}, {}
    headers = list(re.finditer(r"\n\s*(pin|bus|pg_pin) \((\w+)\)", cell.group(1)))
    for index, header in enumerate(headers):
        kind, name = header.groups()
        end = headers[index + 1].start() if index + 1 < len(headers) else len(cell.group(1))
        body = cell.group(1)[header.end():end]
        if kind == "pg_pin":
            pg_type = re.search(r"pg_type : (\w+);", body).group(1)
            supplies[name] = "POWER" if "power" in pg_type else "GROUND"
            continue
        direction = re.search(r"direction : (\w+);", body).group(1)
        if kind == "bus":
            bus_type = re.search(r"bus_type : (\w+);", body)
            if not bus_type or bus_type.group(1) not in widths:
                raise ValueError(f"{path}: bus {name} has no known bus_type")
            names = expand(name, *widths[bus_type.group(1)])
        else:
            names = [name]
        for bit in names:
            signals[bit] = direction
    return signals, supplies


def read_model(path):
    text = re.sub(r"//.*", "", open(path).read())
    module = re.search(rf"\bmodule\s+{CELL}\b[^(]*\((.*?)\);", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {CELL}")
    signals = {}
    for declaration in module.group(1).split(","):
        match = re.search(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$",
                          declaration.strip(), re.S)
        if not match:
            raise ValueError(f"{path}: cannot read port declaration '{declaration.strip()}'")
        direction, high, low, name = match.groups()
        for bit in expand(name, high, low):
            signals[bit] = direction
    return signals


def compare(reference_name, reference, other_name, other, failures):
    for pin in sorted(set(reference) | set(other)):
        if pin not in other:
            failures.append(f"{pin}: in {reference_name}, missing in {other_name}")
        elif pin not in reference:
            failures.append(f"{pin}: in {other_name}, missing in {reference_name}")
        elif reference[pin] != other[pin]:
            failures.append(f"{pin}: {reference[pin]} in {reference_name}, {other[pin]} in {other_name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="views/mdc_tsensor.lef")
    parser.add_argument("--lib", nargs="+",
                        default=["views/mdc_tsensor_ss.lib", "views/mdc_tsensor_tt.lib", "views/mdc_tsensor_ff.lib"])
    parser.add_argument("--model", default="rtl/models/mdc_tsensor.sv")
    args = parser.parse_args()

    failures = []
    try:
        lef_signals, lef_supplies = read_lef(args.lef)
        if not lef_signals:
            failures.append(f"{args.lef}: no signal pins")
        if lef_supplies != SUPPLIES:
            failures.append(f"{args.lef}: supply pins {lef_supplies}, expected {SUPPLIES}")
        for lib in args.lib:
            lib_signals, lib_supplies = read_lib(lib)
            compare(args.lef, lef_signals, lib, lib_signals, failures)
            if lib_supplies != SUPPLIES:
                failures.append(f"{lib}: pg_pins {lib_supplies}, expected {SUPPLIES}")
        compare(args.lef, lef_signals, args.model, read_model(args.model), failures)
    except (OSError, ValueError, AttributeError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_tsensor_views: {len(failures)} failure(s)")
        return 1
    print(f"check_tsensor_views: {len(lef_signals)} signal pins and 2 supply pins agree in "
          f"{1 + len(args.lib) + 1} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
