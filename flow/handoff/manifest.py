#!/usr/bin/env python3
# ============================================================================
# manifest.py : hand-off check and manifest with checksums
# ============================================================================
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SLICE_VIEW_CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}
MANIFEST = "manifest.tsv"

parser = argparse.ArgumentParser()
parser.add_argument("out")
for level in ("slice", "top"):
    parser.add_argument(f"--{level}-results", required=True)
    parser.add_argument(f"--{level}-signoff", required=True)
    parser.add_argument(f"--{level}-run", required=True)
    parser.add_argument(f"--{level}-commit", required=True)
parser.add_argument("--commit", required=True)
arguments = parser.parse_args()

# ---------------------------------------------------------------- listed views
# Each row: file, level, view, run, commit, source.
views = []
for level, short in (("mdc_slice", "slice"), ("mdc_top", "top")):
    run = getattr(arguments, f"{short}_run")
    commit = getattr(arguments, f"{short}_commit")
    results = getattr(arguments, f"{short}_results")
    signoff = getattr(arguments, f"{short}_signoff")
    database = f"{results}/6_final.odb"

    def add(name, view, source, level=level):
        views.append((f"{level}/{name}", level, view, run, commit, source))

    if level == "mdc_slice":
        add(f"{level}.gds", "GDS", f"{results}/6_final.gds")
        add(f"{level}.lef", "LEF", f"{results}/mdc_slice.lef")
    else:
        add(f"{level}.gds", "GDS", f"{results}/6_final.gds, views/mdc_tsensor.lef, merge_gds.py")
        add(f"{level}.lef", "LEF", f"{database}, write_abstract_lef")
    add(f"{level}.v", "netlist", f"{database}, write_verilog")
    for corner in CORNERS:
        if level == "mdc_slice":
            add(f"{level}_{corner}.lib", "Liberty", f"{results}/mdc_slice_{SLICE_VIEW_CORNERS[corner]}.lib")
        else:
            add(f"{level}_{corner}.lib", "Liberty", f"{database}, {signoff}/parasitics/{corner}.spef, write_timing_model")
        add(f"{level}_{corner}.spef", "SPEF", f"{signoff}/parasitics/{corner}.spef")
        for mode in MODES:
            add(f"{level}_{mode}_{corner}.sdc", "SDC", f"{database}, {signoff}/parasitics/{corner}.spef, write_sdc")
            add(f"timing/{mode}_{corner}_summary.txt", "timing summary", f"{signoff}/report.json")
            for name in ("setup", "hold", "max_slew"):
                add(f"timing/{mode}_{corner}_{name}.rpt", "timing paths", f"{signoff}/timing/{mode}/{corner}/{name}.rpt")
    add("power/summary.txt", "power summary", f"{signoff}/report.json")
    add("power/instances.tsv", "power by instance", f"{signoff}/power/instances.tsv")
    add("ir/summary.txt", "IR drop summary", f"{signoff}/report.json")
    for net in ("VDD", "VSS"):
        add(f"ir/{net}.log", "IR drop report", f"{signoff}/ir/{net}.log")
    if level == "mdc_top":
        add("ir/sensor_supply.txt", "IR drop at the sensor", f"{database}, {signoff}/ir, check_sensor_ir.py")
        add("mdc_slice_budgets.toml", "slice port budget set", "signoff/mdc_slice.budgets.toml", level="mdc_slice")
        add("mdc_slice_budgets.txt", "slice port budgets, both sides", "build/budgets/both/budgets.txt, make budget-check", level="mdc_slice")

for name, view, source in [("mdc_tsensor.lef", "LEF", "views/mdc_tsensor.lef"),
                           ("mdc_tsensor.sv", "behavioural model", "rtl/models/mdc_tsensor.sv")] + \
        [(f"mdc_tsensor_{corner}.lib", "Liberty", f"views/mdc_tsensor_{corner.lower()}.lib") for corner in CORNERS]:
    views.append((f"mdc_tsensor/{name}", "mdc_tsensor", view, "repository", arguments.commit, source))

# ---------------------------------------------------------------- contents
def gds_miss(path, level):
    layout = db.Layout()
    layout.read(path)
    cells = ("mdc_slice", "mdc_tsensor") if level == "mdc_top" else (level,)
    for name in cells:
        cell = layout.cell(name)
        if cell is None or cell.bbox().empty():
            return f"cell {name} is missing or empty"
    names = [cell.name for cell in layout.top_cells()]
    if names != [level]:
        return f"top cells {names}, expected {level}"
    if level == "mdc_top":
        slices = sum(1 for instance in layout.cell(level).each_inst() if instance.cell.name == "mdc_slice")
        if slices != 4:
            return f"{slices} placements of mdc_slice, expected 4"
    return None


def text_miss(path, view, level):
    with open(path, errors="replace") as handle:
        text = handle.read()
    if view == "SDC":
        if "at_mean_arrival" in text or "/opt/signoff" in text:
            return "still needs the sign-off helper"
        if "create_clock" not in text:
            return "creates no clock"
    elif view == "netlist" and not re.search(r"^\s*SDFH\w+ ", text, re.M):
        return "has no scan flip-flop"
    elif view == "Liberty" and not re.search(rf'cell\s*\(\s*"?{level}"?\s*\)', text):
        return f"has no cell {level}"
    elif view == "LEF" and not re.search(rf"^\s*MACRO {level}\s*$", text, re.M):
        return f"has no macro {level}"
    return None


# ---------------------------------------------------------------- check
misses = []
for name, level, view, *_ in views:
    path = os.path.join(arguments.out, name)
    if not os.path.isfile(path):
        misses.append(f"{name}: {view} is missing")
    elif os.path.getsize(path) == 0:
        misses.append(f"{name}: {view} is empty")
    elif view == "GDS":
        problem = gds_miss(path, level)
        if problem:
            misses.append(f"{name}: {problem}")
    elif view in ("SDC", "netlist", "Liberty", "LEF"):
        problem = text_miss(path, view, level)
        if problem:
            misses.append(f"{name}: {view} {problem}")

listed = {name for name, *_ in views} | {MANIFEST}
for folder, _, files in os.walk(arguments.out):
    for file_name in files:
        name = os.path.relpath(os.path.join(folder, file_name), arguments.out)
        if name not in listed:
            misses.append(f"{name}: not a listed view")

manifest_path = os.path.join(arguments.out, MANIFEST)
if misses:
    if os.path.exists(manifest_path):
        os.remove(manifest_path)
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"manifest: {len(misses)} misses in {len(views)} listed views, no manifest written")
    sys.exit(1)

# ---------------------------------------------------------------- manifest
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


total = 0
with open(manifest_path, "w") as manifest:
    manifest.write("file\tlevel\tview\trun\tcommit\tsource\tbytes\tsha256\n")
    for name, level, view, run, commit, source in sorted(views):
        path = os.path.join(arguments.out, name)
        size = os.path.getsize(path)
        total += size
        manifest.write(f"{name}\t{level}\t{view}\t{run}\t{commit}\t{source}\t{size}\t{digest(path)}\n")
print(f"manifest: {len(views)} files, {total / 1e6:.1f} MB, {manifest_path}")
