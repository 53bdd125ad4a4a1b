#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : damaged copy of the slice netlist
# ============================================================================
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scan_shift"))

import cell_library  # noqa: E402
import netlist       # noqa: E402
import scan_shift    # noqa: E402


class CannotRun(Exception):
    pass


def instance_span(text, name):
    """Start and end of the connection list of an instance in the text."""
    written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    start = text.find(f" {written} (")
    if start < 0 or text.find(f" {written} (", start + 1) >= 0:
        raise CannotRun(f"instance {name} not found once")
    end = text.index(");", start)
    return start, end


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(([^()]*)\)", f".{pin}({net})", block)
    if count != 1:
        raise CannotRun(f"pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if match is None:
        raise CannotRun(f"pin {pin} of {name} not found")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Damage one scan chain of the slice netlist.")
    parser.add_argument("source", help="slice netlist")
    parser.add_argument("target", help="damaged copy")
    parser.add_argument("case", choices=("swap", "open", "enable"),
                        help="swap: SI of stages 200 and 500 of chain 1 change places; "
                             "open: SI of stage 200 of chain 1 is left open; "
                             "enable: SE of stage 300 of chain 2 is tied low")
    arguments = parser.parse_args()
    try:
        return damage(arguments.source, arguments.target, arguments.case)
    except (CannotRun, OSError, netlist.NetlistError, SystemExit) as error:
        print(f"break_scan_chain: {error}")
        return 2


def damage(source, target, case):
    text = open(source).read()
    module = netlist.Parser(text).parse().get("mdc_slice")
    if module is None:
        raise CannotRun("no mdc_slice in the netlist")

    cells = {}
    for path in cell_library.model_files(os.environ.get("FLOW_HOME", "/opt/orfs/flow")):
        cells.update(cell_library.cells_of(open(path).read()))
    level = scan_shift.Level(module, cells, {})
    chains = {index: scan_shift.trace(level, index, {}) for index in range(4)}
    if any(chains[index].error or len(chains[index].stages) < 600 for index in (1, 2)):
        raise CannotRun("chains 1 and 2 must trace with 600 stages or more")

    if case == "swap":
        first, second = chains[1].stages[200], chains[1].stages[500]
        first_net, second_net = pin_text(text, first, "SI"), pin_text(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        detail = f"SI of {first} and {second} swapped"
    elif case == "open":
        flop = chains[1].stages[200]
        text = set_pin(text, flop, "SI", "")
        detail = f"SI of {flop} left open"
    else:
        flop = chains[2].stages[300]
        text = set_pin(text, flop, "SE", "1'b0")
        detail = f"SE of {flop} tied low"

    with open(target, "w") as handle:
        handle.write(text)
    print(f"break_scan_chain: {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
