# ============================================================================
# check_sensor_ir.py : static IR drop at the sensor's supply pins
# ============================================================================
# Run as: openroad -python -no_init tests/check_sensor_ir.py TOP.odb SIGNOFF_OUT
# Exits 1 on any miss and 2 when the check cannot run.

import csv
import json
import os
import sys

import odb

DROP_PCT = 1.0
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

misses = []


def finish(code):
    # openroad's Python turns sys.exit into a traceback and exit status 0.
    sys.stdout.flush()
    os._exit(code)


def cannot_run(text):
    print(f"check_sensor_ir: cannot run: {text}")
    finish(2)


def crashed(kind, value, trace):
    import traceback
    traceback.print_exception(kind, value, trace)
    cannot_run(f"{kind.__name__}: {value}")


sys.excepthook = crashed

if len(sys.argv) != 3:
    cannot_run("usage: check_sensor_ir.py TOP.odb SIGNOFF_OUT")
odb_path, out = sys.argv[1:]

# ---------------------------------------------------------------- sensor
if not os.path.isfile(odb_path):
    cannot_run(f"no database at {odb_path}")
database = odb.read_db(odb.dbDatabase.create(), odb_path)
block = database.getChip().getBlock() if database and database.getChip() else None
if block is None or block.getName() != "mdc_top":
    cannot_run(f"{odb_path} holds no mdc_top")
sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "mdc_tsensor"]
if len(sensors) != 1:
    cannot_run(f"{len(sensors)} mdc_tsensor instances in the top, expected 1")
sensor = sensors[0].getName()

# ---------------------------------------------------------------- supply voltage
# The sign-off run states its worst drop both in mV and in percent of the
# supply, which gives the supply that it analysed.
report_path = os.path.join(out, "report.json")
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    cannot_run(f"no sign-off report at {report_path}: {error}")
if report.get("top") != "mdc_top":
    cannot_run(f"{report_path} is a run of {report.get('top')}, not mdc_top")
ir = report.get("checks", {}).get("ir", {})
figures = ir.get("figures", {})
if ir.get("status") not in ("pass", "fail") or "ir_drop_mv" not in figures or "ir_drop_pct" not in figures:
    cannot_run(f"the sign-off run at {out} has no finished ir check")
drop_mv = figures["ir_drop_mv"]["value"]
drop_pct = figures["ir_drop_pct"]["value"]
if not drop_pct or drop_pct <= 0:
    cannot_run(f"the sign-off run gives a drop of {drop_pct}%, so its supply is unknown")
supply = round(drop_mv / drop_pct / 10.0, 3)

# ---------------------------------------------------------------- pin voltages
for net, kind in SUPPLIES.items():
    path = os.path.join(out, "ir", f"{net}.voltage.csv")
    try:
        rows = list(csv.reader(open(path)))
    except OSError as error:
        cannot_run(str(error))
    if not rows or [name.strip() for name in rows[0]] != HEADER:
        cannot_run(f"{path} does not begin with {','.join(HEADER)}")

    volts = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            cannot_run(f"{path} line {number} has {len(row)} fields")
        if row[0].replace("\\", "") == sensor and row[1] == net:
            try:
                volts.append(float(row[5]))
            except ValueError:
                cannot_run(f"{path} line {number} has no voltage: {row[5]}")
    if not volts:
        cannot_run(f"{path} has no node of {sensor}/{net}")

    drop = supply - min(volts) if kind == "POWER" else max(volts)
    percent = 100.0 * drop / supply
    text = (f"sensor {net} drop {1000 * drop:.2f} mV, {percent:.3f}% of {supply:.3f} V "
            f"at {len(volts)} node(s) of {sensor}/{net}, target at most {DROP_PCT:.0f}%")
    if percent > DROP_PCT:
        misses.append(text)
        print(f"MISS  {text}")
    else:
        print(f"ok    {text}")

print(f"note  block drop at {out}: {drop_pct:.3f}% ({drop_mv:.2f} mV) at worst, on {len(rows) - 1} nodes a net")
print(f"check_sensor_ir: {len(misses)} misses")
finish(1 if misses else 0)
