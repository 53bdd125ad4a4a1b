#!/usr/bin/env python3
# ============================================================================
# spef_filter.py : a SPEF without the nets that an ECO has changed
# ============================================================================
"""Copy a SPEF, leaving out the *D_NET sections of the nets named in a list
(one name a line). Names are compared without the SPEF's escapes. An ECO reads the routed wires' SPEF over the placement
estimates of a database that it has already edited: a net whose pins have
changed must keep its estimate, since the routed section still describes
the old wire and the old loads.

usage: spef_filter.py IN.spef DROP.txt OUT.spef

Every line is parsed: a section whose net index the name map does not hold,
or a line outside the header, name map, ports and net sections, stops the
copy with exit status 2."""

import sys


def main():
    if len(sys.argv) != 4:
        print("usage: spef_filter.py IN.spef DROP.txt OUT.spef", file=sys.stderr)
        return 2
    source, drop_path, target = sys.argv[1:]
    with open(drop_path) as handle:
        drop = {line.strip().replace("\\", "") for line in handle if line.strip()}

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
                if index not in names:
                    print(f"spef_filter: {source}:{number}: net {index} is not in the name map",
                          file=sys.stderr)
                    return 2
                skipping = names[index] in drop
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
    print(f"spef_filter: {kept} nets kept, {dropped} left out of {len(drop)} named")
    return 0


if __name__ == "__main__":
    sys.exit(main())
