#!/usr/bin/env python3
# ============================================================================
# spef_merge.py : routed parasitics of unchanged nets, estimates of the rest
# ============================================================================
"""Write one SPEF from two: the routed wires' extraction for every net that
an ECO has not changed, and the placement estimate (estimate_parasitics
-spef_file) for each net named in the list of changed nets (one name a
line; names are compared without the SPEF's escapes).

usage: spef_merge.py ROUTED.spef ESTIMATED.spef CHANGED.txt OUT.spef

OpenSTA replaces all parasitics of a corner at each read_spef, and the
estimates with them, so an ECO that has edited a routed database reads one
file that holds both kinds (flow/mdc_top/eco.tcl, ::eco_reread). The
estimated sections keep their direct names; their values are scaled to the
routed file's capacitance and resistance units.

A header line that is not a SPEF keyword, a net index missing from the
name map, a line outside a net section, or a naming convention that
differs between the two files stops the merge with exit status 2."""

import sys

UNITS = {"S": 1.0, "NS": 1e-9, "PS": 1e-12, "F": 1.0, "PF": 1e-12, "FF": 1e-15,
         "OHM": 1.0, "KOHM": 1e3, "H": 1.0, "MH": 1e-3, "UH": 1e-6, "HENRY": 1.0}
SAME = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*DESIGN_FLOW")


class SpefError(Exception):
    pass


class Spef:
    """Header, name map and net sections of one SPEF, read line by line."""

    def __init__(self, path):
        self.path = path
        self.head = []
        self.names = {}
        self.keys = {}

    def unit(self, key):
        words = self.keys.get(key, "").split()
        if len(words) != 2 or words[1].upper() not in UNITS:
            raise SpefError(f"{self.path}: no readable {key}")
        return float(words[0]) * UNITS[words[1].upper()]

    def sections(self, handle):
        """Yield (plain name, lines) for each *D_NET section."""
        part = "header"
        lines = None
        name = None
        for number, line in enumerate(handle, 1):
            word = line.split(None, 1)[0] if line.strip() else ""
            if part != "nets":
                if word == "*NAME_MAP":
                    part = "name_map"
                elif word == "*PORTS":
                    part = "ports"
                elif word == "*D_NET":
                    part = "nets"
                elif part == "header" and word.startswith("*"):
                    self.keys[word] = line.split(None, 1)[1].strip() if len(line.split()) > 1 else ""
                elif part == "name_map" and word.startswith("*"):
                    index, value = line.split(None, 1)
                    self.names[index] = value.strip()
                elif part == "header" and word:
                    raise SpefError(f"{self.path}:{number}: unparsed header line")
                if part != "nets":
                    self.head.append(line)
                    continue
            if word == "*D_NET":
                token = line.split()[1]
                if token.startswith("*"):
                    if token not in self.names:
                        raise SpefError(f"{self.path}:{number}: net {token} is not in the name map")
                    token = self.names[token]
                name = token.replace("\\", "")
                lines = []
            if lines is None:
                if word:
                    raise SpefError(f"{self.path}:{number}: line outside a net section")
                continue
            lines.append(line)
            if word == "*END":
                yield name, lines
                lines = None
        if part != "nets":
            raise SpefError(f"{self.path} has no net section")


def scaled(lines, cap, res):
    """A section's lines with capacitances and resistances multiplied."""
    block = None
    for line in lines:
        words = line.split()
        if not words:
            yield line
            continue
        if words[0] == "*D_NET":
            words[-1] = repr(float(words[-1]) * cap)
        elif words[0].startswith("*"):
            block = words[0]
        elif block == "*CAP":
            words[-1] = repr(float(words[-1]) * cap)
        elif block == "*RES":
            words[-1] = repr(float(words[-1]) * res)
        yield " ".join(words) + "\n"


def merge(routed_path, estimated_path, changed_path, target):
    with open(changed_path) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    routed = Spef(routed_path)
    estimated = Spef(estimated_path)
    kept = estimates = 0
    taken = set()
    with open(target, "w") as out:
        with open(routed_path) as handle:
            for name, lines in routed.sections(handle):
                if kept == 0 and not out.tell():
                    out.writelines(routed.head)
                if name not in changed:
                    out.writelines(lines)
                    kept += 1
        with open(estimated_path) as handle:
            sections = estimated.sections(handle)
            for name, lines in sections:
                if not taken and not estimates:
                    for key in SAME:
                        if routed.keys.get(key) != estimated.keys.get(key):
                            raise SpefError(f"{key} differs: {routed.keys.get(key)} and {estimated.keys.get(key)}")
                    cap = estimated.unit("*C_UNIT") / routed.unit("*C_UNIT")
                    res = estimated.unit("*R_UNIT") / routed.unit("*R_UNIT")
                if name not in changed:
                    continue
                out.writelines(scaled(lines, cap, res))
                estimates += 1
                taken.add(name)
    return kept, estimates, len(changed), len(changed - taken)


def main():
    if len(sys.argv) != 5:
        print("usage: spef_merge.py ROUTED.spef ESTIMATED.spef CHANGED.txt OUT.spef", file=sys.stderr)
        return 2
    try:
        kept, estimates, changed, missing = merge(*sys.argv[1:])
    except (SpefError, ValueError) as error:
        print(f"spef_merge: {error}", file=sys.stderr)
        return 2
    print(f"spef_merge: {kept} routed nets, {estimates} estimated of {changed} changed, "
          f"{missing} changed nets in neither")
    return 0


if __name__ == "__main__":
    sys.exit(main())
