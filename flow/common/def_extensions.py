#!/usr/bin/env python3
# ============================================================================
# def_extensions.py : keep wire-end extensions through the GDS stream
# ============================================================================
"""Rewrite the zero extensions of short wire tails in a routed DEF.

The router ends some wires with a short tail that has no extension, a few
nanometres past a point whose segment ends with the default half-width
extension. OpenROAD keeps each segment as its own rectangle, so the metal
reaches the longer of the two ends. KLayout streams the run as one path, with
the tail's zero extension at its end, and drops the few nanometres between.
Sign-off's stream check found three such M2 ends missing in the routed
slice of run s04. Each such tail, at either end of a straight run of three
or more points, gets the extension that brings it to the same end.

usage: def_extensions.py DEF TECH_LEF
The DEF is rewritten in place; the number of tails is printed.
"""

import re
import sys

TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|[^\s()]+")
VIA_LAYERS = re.compile(r"VIA(\d)(\d)")


def half_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 3 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1]) / 2
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def fix_run(run, half):
    """run: list of [x, y, ext, token_index or None]; returns the tails fixed."""
    fixed = 0
    if len(run) < 3:
        return fixed
    for tail, inner in ((run[-1], run[-2]), (run[0], run[1])):
        if tail[2] != 0 or tail[3] is None:
            continue
        distance = abs(tail[0] - inner[0]) + abs(tail[1] - inner[1])
        reach = (half if inner[2] is None else inner[2]) - distance
        if distance > 0 and reach > 0:
            tail[2] = reach
            fixed += 1
    return fixed


def rewrite_statement(text, units, widths):
    """Rewrites one routing statement (from ROUTED or NEW up to the next)."""
    tokens = [m for m in TOKEN.finditer(text)]
    if len(tokens) < 2:
        return text, 0
    layer = tokens[1].group(0)
    edits = {}
    runs = []
    run = []
    x = y = None
    for index, match in enumerate(tokens[2:], start=2):
        if match.group(1) is not None:
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            ext = None if match.group(3) is None else int(match.group(3))
            run.append([x, y, ext, index])
            continue
        word = match.group(0)
        via = VIA_LAYERS.match(word)
        if via and x is not None:
            runs.append((layer, run))
            low, high = f"M{via.group(1)}", f"M{via.group(2)}"
            layer = high if layer == low else low
            run = [[x, y, None, None]]
        elif word in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            runs.append((layer, run))
            run = []
    runs.append((layer, run))

    fixed = 0
    for run_layer, points in runs:
        if run_layer not in widths:
            continue
        half = int(round(widths[run_layer] * units))
        count = fix_run(points, half)
        if count:
            for point in points:
                if point[3] is not None and point[2] is not None:
                    edits[point[3]] = point
            fixed += count
    if not fixed:
        return text, 0

    pieces = []
    last = 0
    for index, match in enumerate(tokens):
        if index in edits:
            point = edits[index]
            pieces.append(text[last:match.start()])
            pieces.append(f"( {match.group(1)} {match.group(2)} {point[2]} )")
            last = match.end()
    pieces.append(text[last:])
    return "".join(pieces), fixed


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-2], file=sys.stderr)
        return 2
    def_path, lef_path = sys.argv[1], sys.argv[2]
    widths = half_widths(lef_path)
    text = open(def_path).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
    if not units_match or not nets or not widths:
        print("def_extensions: no units, NETS section or layer widths found", file=sys.stderr)
        return 1
    units = int(units_match.group(1))

    body = nets.group(0)
    statement = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\bNEW)\s+\S+.*?(?=\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b|;)", re.S)
    fixed = 0
    pieces = []
    last = 0
    for match in statement.finditer(body):
        new_text, count = rewrite_statement(match.group(0), units, widths)
        if count:
            pieces.append(body[last:match.start()])
            pieces.append(new_text)
            last = match.end()
            fixed += count
    pieces.append(body[last:])
    text = text[:nets.start()] + "".join(pieces) + text[nets.end():]
    with open(def_path, "w") as handle:
        handle.write(text)
    print(f"def_extensions: {fixed} wire tails given their extension")
    return 0


if __name__ == "__main__":
    sys.exit(main())
