#!/usr/bin/env python3
# ============================================================================
# judge.py : both sides of every slice port group against the set
# ============================================================================
"""Reads the path reports of tests/budgets/side.tcl and the budget set.

Exit 0 when every group of every placement keeps the margin on both sides,
1 when one does not, and 2 when a report is missing or cannot be read.
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

MARGIN_PS = 10.0
# The two sides may add up to less than the flat path, where their worst
# paths run through different pins. Where they add up to more, the slice's
# own clock and input references differ from the top's, which is reported
# beside the margins but does not fail the check: flat timing is the check
# of those paths.
APART_PS = 5.0
PLACES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
# Maximum side at SS; minimum side at SS and FF.
SIDES = [("max", "SS"), ("min", "SS"), ("min", "FF")]


class Unreadable(Exception):
    pass


def groups_of(budget_set, mode):
    entries = [entry for entry in budget_set.get("timing", {}).get("port", [])
               if mode in entry.get("modes", [])]
    if not entries or entries[0].get("name") != "*":
        raise Unreadable(f"the first entry of mode {mode} is not the default \"*\"")
    groups = []
    for index, entry in enumerate(entries[1:], start=1):
        key = "input_ns" if "input_ns" in entry else "output_ns"
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        low, high = (value * 1000.0 for value in entry[key])
        groups.append({"index": index, "direction": key.split("_")[0], "names": names,
                       "min": low, "max": high})
    return groups


def summary_of(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise Unreadable(f"no summary in {folder}")
    text = path.read_text()
    if not re.search(r"^result DONE$", text, re.M):
        raise Unreadable(f"{folder} did not finish: {text.strip().splitlines()[-1] if text.strip() else 'empty'}")
    return text


def number(text, pattern, folder):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Unreadable(f"{folder}/summary.txt has no line matching '{pattern}'")
    return float(found.group(1))


def checks(path):
    if not path.is_file():
        raise Unreadable(f"missing report {path}")
    text = path.read_text()
    # The timer may warn ahead of the report, of clocks without a common
    # period for instance; any other line there is not understood.
    start = text.find('{"checks"')
    if start < 0:
        raise Unreadable(f"no path report in {path}")
    for line in text[:start].splitlines():
        if line.strip() and not line.startswith("Warning"):
            raise Unreadable(f"unparsed line in {path}: {line}")
    text = text[start:]
    # The timer's JSON leaves a comma before each closing bracket.
    text = re.sub(r",(\s*[}\]])", r"\1", text)
    try:
        found = json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"unparsed report {path}: {error}")
    if not found:
        raise Unreadable(f"no path in {path}")
    for check in found:
        for key in ("slack", "data_arrival_time", "crpr", "source_path"):
            if key not in check:
                raise Unreadable(f"a path in {path} has no {key}")
    return found


def ps(seconds):
    return seconds * 1e12


def clock_pin_arrival(points, place, path):
    last = points[-1]
    if last["pin"] != f"{place}/clk":
        raise Unreadable(f"a clock path in {path} ends at {last['pin']}, not {place}/clk")
    return ps(last["arrival"])


def top_side(check, group, side, latency, place, path):
    """The top's part of the path, from the slice's mean register clock.

    An input counts its arrival at the slice pin. An output counts from the
    pin to the top's capturing register, whose setup or hold time is
    included. Clock uncertainty stays with the slice's side, so that the
    two sides add up to the flat path once.
    """
    if group["direction"] == "input":
        reference = clock_pin_arrival(check["target_clock_path"], place, path) + ps(check["crpr"])
        return ps(check["data_arrival_time"]) - reference - latency
    first = check["source_path"][0]
    if not first["pin"].startswith(place + "/"):
        raise Unreadable(f"a path in {path} starts at {first['pin']}, not at {place}")
    if not check.get("target_clock_path"):
        raise Unreadable(f"a path in {path} has no capture clock")
    launch = clock_pin_arrival(check["source_clock_path"], place, path) + latency
    capture = ps(check["target_clock_path"][-1]["arrival"]) + ps(check["crpr"])
    through = ps(check["data_arrival_time"]) - ps(first["arrival"])
    if side == "max":
        return launch + through + ps(check["margin"]) - capture
    return capture + ps(check["margin"]) - through - launch


def top_margin(group, side, figure):
    if side == "max":
        return group["max"] - figure
    if group["direction"] == "input":
        return figure - group["min"]
    return -group["min"] - figure


def judge(folder, budget_set, modes, with_top):
    rows = []
    for mode in modes:
        groups = groups_of(budget_set, mode)
        latency = {}
        for corner in ("SS", "FF"):
            slice_folder = folder / f"slice_{mode}_{corner}"
            text = summary_of(slice_folder)
            latency[corner] = number(text, r"^mean clk latency of the slice's registers (-?[0-9.]+) ps$", slice_folder)
            if number(text, r"^groups ([0-9]+)$", slice_folder) != len(groups):
                raise Unreadable(f"{slice_folder} timed another number of groups than the set holds")
            if with_top:
                top_folder = folder / f"top_{mode}_{corner}"
                top_text = summary_of(top_folder)
                if number(top_text, r"^groups ([0-9]+)$", top_folder) != len(groups):
                    raise Unreadable(f"{top_folder} timed another number of groups than the set holds")
        for corner in ("SS", "FF"):
            text = summary_of(folder / f"slice_{mode}_{corner}")
            for group in groups:
                found = re.search(rf"^group {group['index']} budget (\S+) (\S+)$", text, re.M)
                if not found or abs(float(found.group(1)) - group["min"]) > 0.05 \
                        or abs(float(found.group(2)) - group["max"]) > 0.05:
                    raise Unreadable(f"slice_{mode}_{corner} was timed with another budget for group {group['index']}")
        for group in groups:
            for side, corner in SIDES:
                report = folder / f"slice_{mode}_{corner}" / f"group{group['index']}_slice_{side}.json"
                found = checks(report)
                worst = min(found, key=lambda check: check["slack"])
                slice_margin = ps(worst["slack"])
                budget = group[side]
                slice_room = budget + slice_margin if side == "max" else budget - slice_margin
                places = {}
                for place in PLACES if with_top else []:
                    report = folder / f"top_{mode}_{corner}" / f"group{group['index']}_{place}_{side}.json"
                    for check in checks(report):
                        figure = top_side(check, group, side, latency[corner], place, report)
                        margin = top_margin(group, side, figure)
                        if place not in places or margin < places[place][0]:
                            places[place] = (margin, figure, f"{check['startpoint']} -> {check['endpoint']}")
                worst_place = min(places, key=lambda place: places[place][0]) if places else ""
                top_worst = places.get(worst_place, (None, None, ""))
                rows.append({
                    "mode": mode, "group": group, "side": side, "corner": corner, "budget": budget,
                    "top_figure": top_worst[1], "top_margin": top_worst[0], "top_place": worst_place,
                    "top_path": top_worst[2], "places": places,
                    "slice_margin": slice_margin, "slice_room": slice_room,
                    "slice_path": f"{worst['startpoint']} -> {worst['endpoint']}",
                })
    return rows


def flat_slacks(flat, mode, corner):
    """{(group, place, side): slack} from a flat timing session, if it ran."""
    path = flat / corner / mode / "groups.tsv"
    if not path.is_file():
        raise Unreadable(f"no flat timing groups in {path}")
    found = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["group", "place", "side", "slack_ps"]:
        raise Unreadable(f"unparsed header in {path}")
    for line in lines[1:]:
        words = line.split("\t")
        try:
            found[(int(words[0]), words[1], words[2])] = float(words[3])
        except (IndexError, ValueError):
            raise Unreadable(f"unparsed line in {path}: {line}")
    return found


def label(group):
    names = group["names"]
    text = " ".join(names) if len(names) <= 3 else f"{names[0]} ... ({len(names)} names)"
    return f"{text} {group['direction']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("budget_set", type=Path)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--levels", choices=["slice", "both"], default="both")
    parser.add_argument("--flat", type=Path, help="flat timing's folder, for the sum of both sides beside it")
    arguments = parser.parse_args()
    out = arguments.folder / "budgets.txt"
    try:
        budget_set = tomllib.loads(arguments.budget_set.read_text())
        with_top = arguments.levels == "both"
        rows = judge(arguments.folder, budget_set, arguments.modes.split(","), with_top)
        flat = {}
        if arguments.flat and with_top:
            for mode in arguments.modes.split(","):
                for corner in ("SS", "FF"):
                    flat[(mode, corner)] = flat_slacks(arguments.flat, mode, corner)
    except (Unreadable, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        arguments.folder.mkdir(parents=True, exist_ok=True)
        out.write_text(f"ERROR {error}\nresult ERROR\n")
        print(f"budgets: ERROR {error}", file=sys.stderr)
        return 2

    lines = [f"budget set {arguments.budget_set}, margin {MARGIN_PS:.0f} ps on each side",
             "top: the top's part in ps from the slice's mean register clock, worst of the four placements"
             if with_top else "slice side only",
             "room: the largest maximum or the smallest minimum delay that the slice meets",
             "",
             f"{'mode':<6}{'side':<5}{'corner':<7}{'budget':>8}{'top':>10}{'top m':>9}{'slice m':>9}"
             f"{'room':>9}  {'state':<5} group; worst top path; worst slice path"]
    failed = False
    for row in rows:
        state = "met"
        margins = [row["slice_margin"]] + ([row["top_margin"]] if with_top else [])
        if min(margins) < MARGIN_PS:
            state = "MISS"
            failed = True
        top = f"{row['top_figure']:>10.1f}{row['top_margin']:>9.1f}" if with_top else f"{'-':>10}{'-':>9}"
        lines.append(f"{row['mode']:<6}{row['side']:<5}{row['corner']:<7}{row['budget']:>8.1f}"
                     f"{top}{row['slice_margin']:>9.1f}"
                     f"{row['slice_room']:>9.1f}  {state:<5} {label(row['group'])}; "
                     f"{row['top_place']} {row['top_path']}; {row['slice_path']}")
    if with_top:
        lines += ["", "Top side in each placement, ps from the slice's mean register clock",
                  f"{'mode':<6}{'side':<5}{'corner':<7}" + "".join(f"{place:>10}" for place in PLACES) + "  group"]
        for row in rows:
            lines.append(f"{row['mode']:<6}{row['side']:<5}{row['corner']:<7}"
                         + "".join(f"{row['places'][place][1]:>10.1f}" for place in PLACES)
                         + f"  {label(row['group'])}")
    apart = []
    if flat:
        lines += ["", "Both sides' margins against flat timing's worst path through the group, by placement",
                  f"{'mode':<6}{'side':<5}{'corner':<7}{'place':>10}{'sum':>9}{'flat':>9}{'apart':>9}  {'state':<5} group"]
        for row in rows:
            slacks = flat[(row["mode"], row["corner"])]
            for place in PLACES:
                key = (row["group"]["index"], place, row["side"])
                if key not in slacks:
                    raise_line = f"ERROR flat timing has no path for group {key[0]} at {place}, {row['side']}"
                    lines.append(raise_line)
                    failed = True
                    continue
                total = row["places"][place][0] + row["slice_margin"]
                state = ""
                if total - slacks[key] > APART_PS:
                    state = "over"
                    apart.append(total - slacks[key])
                lines.append(f"{row['mode']:<6}{row['side']:<5}{row['corner']:<7}{place:>10}{total:>9.1f}"
                             f"{slacks[key]:>9.1f}{total - slacks[key]:>9.1f}  {state:<5} {label(row['group'])}")
    if flat:
        lines += ["", f"sum over flat by more than {APART_PS:.0f} ps: {len(apart)} rows"
                  + (f", at most {max(apart):.1f} ps" if apart else "")]
    lines += ["", "result FAIL" if failed else "result PASS"]
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
