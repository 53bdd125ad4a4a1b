# ============================================================================
# damage_voltages.py : sensor supply pin 10 mV low in IR results
# ============================================================================
# Run as: openroad -python -no_init tests/faults/damage_voltages.py SIGNOFF_OUT TOP.odb COPY
# Writes a copy of the sign-off run's report and voltage files in which the
# sensor's VDD pin sits 10 mV lower than the analysis found.

import os
import shutil
import sys

import odb


def finish(code, text=""):
    if text:
        print(f"damage_voltages: {text}")
    sys.stdout.flush()
    os._exit(code)


if len(sys.argv) != 4:
    finish(2, "usage: damage_voltages.py SIGNOFF_OUT TOP.odb COPY")
out, odb_path, copy = sys.argv[1:]
database = odb.read_db(odb.dbDatabase.create(), odb_path)
sensor = None
for inst in database.getChip().getBlock().getInsts():
    if inst.getMaster().getName() == "mdc_tsensor":
        sensor = inst.getName()
if sensor is None:
    finish(2, f"no mdc_tsensor in {odb_path}")

os.makedirs(os.path.join(copy, "ir"), exist_ok=True)
try:
    shutil.copy(os.path.join(out, "report.json"), os.path.join(copy, "report.json"))
    shutil.copy(os.path.join(out, "ir", "VSS.voltage.csv"), os.path.join(copy, "ir", "VSS.voltage.csv"))
    lines = open(os.path.join(out, "ir", "VDD.voltage.csv")).read().splitlines()
except OSError as error:
    finish(2, str(error))

lowered = 0
with open(os.path.join(copy, "ir", "VDD.voltage.csv"), "w") as handle:
    for line in lines:
        fields = line.split(",")
        if fields[0].replace("\\", "") == sensor and fields[1] == "VDD":
            fields[-1] = f"{float(fields[-1]) - 0.010:.6f}"
            lowered += 1
        handle.write(",".join(fields) + "\n")
if lowered == 0:
    finish(2, f"no {sensor}/VDD node in the voltage file")
finish(0, f"{lowered} node(s) of {sensor}/VDD lowered by 10 mV")
