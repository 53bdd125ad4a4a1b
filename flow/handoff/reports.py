#!/usr/bin/env python3
# ============================================================================
# reports.py : timing, power and IR reports of a sign-off run
# ============================================================================
import hashlib
import json
import os
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PATH_REPORTS = ("setup", "hold", "max_slew")


def cannot_run(text):
    print(f"reports: cannot run: {text}", file=sys.stderr)
    sys.exit(2)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def copy(source, target):
    if not os.path.isfile(source):
        cannot_run(f"{source} is missing")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)


def item_lines(items):
    lines = []
    for item in items:
        status = "open" if item.get("pending") else item["status"]
        lines.append(f"{status:<6} {item['name']:<28} {item.get('text', '')}")
    return lines


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if len(sys.argv) < 5:
    cannot_run("usage: reports.py LEVEL SIGNOFF_OUT TARGET RESULTS...")
level, signoff, target = sys.argv[1:4]
results = sys.argv[4:]

# ---------------------------------------------------------------- sign-off run
report_path = os.path.join(signoff, "report.json")
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    cannot_run(f"no sign-off report at {report_path}: {error}")
if report.get("top") != level:
    cannot_run(f"{report_path} is a run of {report.get('top')}, not {level}")

# Reports and parasitics go out only beside the files that the run judged,
# which its record names by checksum: the level's own database and, at the
# top, the slice's views and GDS.
# A results folder is known by its last three parts (asap7/LEVEL/VARIANT),
# so that a copy elsewhere stands for it. The first is the level's own (the
# top's is its ECO variant), and each file that the run judged in any of
# them must match.
def tail(folder):
    return "/".join(os.path.normpath(folder).split(os.sep)[-3:])


inputs = report.get("inputs", {})
if not any(os.path.basename(path) == "6_final.odb" and tail(os.path.dirname(path)) == tail(results[0])
           for path in inputs):
    cannot_run(f"{report_path} records no final database of {level} in {tail(results[0])}")
for folder in results:
    for path, value in inputs.items():
        if tail(os.path.dirname(path)) == tail(folder):
            handed = os.path.join(folder, os.path.basename(path))
            if not os.path.isfile(handed):
                cannot_run(f"no {handed}")
            if digest(handed) != value:
                cannot_run(f"{handed} is not the file that the sign-off run at {signoff} judged")

checks = report.get("checks", {})
heading = [f"{level}, sign-off run {os.path.abspath(signoff)}, verdict {report.get('verdict')}", ""]

# ---------------------------------------------------------------- timing
for mode in MODES:
    for corner in CORNERS:
        items = []
        for check in ("slack", "clocks", "electrical"):
            for item in checks.get(check, {}).get("items", []):
                parts = item["name"].split("/")
                if mode in parts and (corner in parts or not set(parts) & set(CORNERS)):
                    items.append(item)
        if not items:
            cannot_run(f"{report_path} has no timing items of {mode} at {corner}")
        write(os.path.join(target, "timing", f"{mode}_{corner}_summary.txt"),
              heading + [f"Timing, mode {mode}, corner {corner}", ""] + item_lines(items))
        for name in PATH_REPORTS:
            copy(os.path.join(signoff, "timing", mode, corner, f"{name}.rpt"),
                 os.path.join(target, "timing", f"{mode}_{corner}_{name}.rpt"))

# ---------------------------------------------------------------- power and IR
for check, copies in (("power", ["instances.tsv"]), ("ir", ["VDD.log", "VSS.log"])):
    result = checks.get(check, {})
    if result.get("status") not in ("pass", "fail", "open"):
        cannot_run(f"{report_path} has no finished {check} check")
    lines = heading + [f"Check {check}: {result['status']}", ""] + item_lines(result.get("items", []))
    lines += [""] + [f"{name:<28} {figure['value']:.4g}" for name, figure in result.get("figures", {}).items()]
    lines += [""] + [f"note: {note}" for note in result.get("notes", [])]
    write(os.path.join(target, check, "summary.txt"), lines)
    for name in copies:
        copy(os.path.join(signoff, check, name), os.path.join(target, check, name))

print(f"reports: {level} from {signoff}, verdict {report.get('verdict')}")
