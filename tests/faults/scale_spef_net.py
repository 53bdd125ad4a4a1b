#!/usr/bin/env python3
# ============================================================================
# scale_spef_net.py : copy of a SPEF with one net made slower
# ============================================================================
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF and scale the resistance of the net on one pin.")
    parser.add_argument("source", help="SPEF to read")
    parser.add_argument("out", help="SPEF to write")
    parser.add_argument("pin", help="instance and pin on the net, as INSTANCE/PIN")
    parser.add_argument("factor", type=float, help="factor on every resistor of the net")
    arguments = parser.parse_args()
    try:
        return scale(arguments.source, arguments.out, arguments.pin, arguments.factor)
    except OSError as error:
        print(f"scale_spef_net: {error}")
        return 2


def scale(source, out, pin, factor):
    instance, _, port = pin.rpartition("/")
    with open(source) as handle:
        lines = handle.readlines()

    # The flow's SPEF maps every name to an index, so the instance is found
    # in the map first.
    names = {instance}
    mapped = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if len(words) == 2 and words[0][1:].isdigit():
            mapped[words[0]] = words[1]
            if words[1] == instance:
                names.add(words[0])
    targets = {f"{name}:{port}" for name in names}

    # The net is the one whose connection section lists the pin.
    nets = []
    start = None
    section = ""
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            start = number
            section = ""
        elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section == "*CONN" and words[0] == "*I" and words[1] in targets:
            nets.append(start)
    if len(nets) != 1:
        print(f"scale_spef_net: {len(nets)} nets on {pin}, expected 1")
        return 2

    resistors = 0
    total = 0.0
    section = ""
    for number in range(nets[0] + 1, len(lines)):
        words = lines[number].split()
        if not words:
            continue
        if words[0] == "*END":
            break
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            continue
        if section == "*RES" and len(words) == 4:
            value = float(words[3])
            total += value
            words[3] = f"{value * factor:g}"
            lines[number] = " ".join(words) + "\n"
            resistors += 1
    if not resistors:
        print(f"scale_spef_net: the net on {pin} has no resistor")
        return 2

    with open(out, "w") as handle:
        handle.writelines(lines)
    net = lines[nets[0]].split()[1]
    net = mapped.get(net, net)
    print(f"scale_spef_net: net {net} on {pin}, {resistors} resistors, {total:.1f} to {total * factor:.1f} ohm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
