#!/usr/bin/env python3
# ============================================================================
# spef_filter.py : a SPEF with some of its nets
# ============================================================================
"""Copy a SPEF with only some of its *D_NET sections: with --drop, every net
but those named in a list (one name a line); with --keep, only those. Names
are compared without the SPEF's escapes, and a section names its net either
through the name map or directly.

usage: spef_filter.py --drop|--keep IN.spef NETS.txt OUT.spef

An ECO reads the routed wires' SPEF less the nets that it has changed, and
the placement estimates of those nets from a SPEF of their own
(flow/mdc_top/eco.tcl, ::eco_reread).

A header line that is not a SPEF keyword, a section whose net index the
name map does not hold, or a file without net sections stops the copy with
exit status 2."""

import sys


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("--drop", "--keep"):
        print("usage: spef_filter.py --drop|--keep IN.spef NETS.txt OUT.spef", file=sys.stderr)
        return 2
    mode, source, list_path, target = sys.argv[1:]
    with open(list_path) as handle:
        listed = {line.strip().replace("\\", "") for line in handle if line.strip()}

    names = {}
    kept = dropped = 0
    section = "header"
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for number, line in enumerate(spef, 1):
            word = line.split(None, 1)[0] if line.strip() else ""
            if section in ("header", "name_map", "ports"):
                if word == "*NAME_MAP":
                    section = "name_map"
                elif word == "*PORTS":
                    section = "ports"
                elif word == "*D_NET":
                    section = "nets"
                elif section == "name_map" and word.startswith("*"):
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
                elif section == "header" and word and not word.startswith("*"):
                    print(f"spef_filter: {source}:{number}: unparsed header line", file=sys.stderr)
                    return 2
                if section != "nets":
                    out.write(line)
                    continue
            if word == "*D_NET":
                index = line.split()[1]
                if index.startswith("*"):
                    if index not in names:
                        print(f"spef_filter: {source}:{number}: net {index} is not in the name map",
                              file=sys.stderr)
                        return 2
                    name = names[index]
                else:
                    name = index.replace("\\", "")
                skipping = (name in listed) == (mode == "--drop")
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if word == "*END":
                skipping = False
    if section != "nets":
        print(f"spef_filter: {source} has no net section", file=sys.stderr)
        return 2
    print(f"spef_filter: {kept} nets kept, {dropped} left out, {len(listed)} named ({mode[2:]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
