#!/usr/bin/env python3
# ============================================================================
# compare_abstract.py : slice model arcs against flat timing
# ============================================================================
import argparse
import csv
import re
import sys
from collections import defaultdict

PERIOD = 1111.0
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
COLUMNS = ["slice", "port", "role", "pin",
           "arrival_max_rise", "arrival_max_fall", "arrival_min_rise", "arrival_min_fall",
           "slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall"]
ROLES = {"model_pin", "inner_driver", "inner_load", "outer_driver", "outer_load"}

# Port groups of the slice's SDC, in its order
GROUPS = [
    ("lookup inputs",  "input",  lambda name: name.startswith("lkp_")),
    ("lkp_crd",        "output", lambda name: name == "lkp_crd"),
    ("result outputs", "output", lambda name: name.startswith(("res_", "inst_")) or name == "open_ok"),
    ("queue outputs",  "output", lambda name: name.startswith(("fwb_", "wb_"))),
    ("queue inputs",   "input",  lambda name: name in ("fwb_pop", "wb_pull")),
    ("fill inputs",    "input",  lambda name: name.startswith("fill_")),
    ("flush_start",    "input",  lambda name: name == "flush_start"),
    ("status outputs", "output", lambda name: name in ("flush_done", "empty", "idle")),
    ("rst_n",          "input",  lambda name: name == "rst_n"),
    ("scan inputs",    "input",  lambda name: name in ("scan_en", "test_mode") or name.startswith("scan_in")),
    ("scan_out",       "output", lambda name: name.startswith("scan_out")),
]


class Unjudged(Exception):
    pass


def value(text):
    if text in ("NA", "INF", "-INF"):
        return None
    try:
        return float(text)
    except ValueError:
        raise Unjudged(f"unparsed value '{text}'")


def read_ports(path):
    ports = defaultdict(list)
    try:
        handle = open(path)
    except OSError:
        raise Unjudged(f"missing file {path}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            raise Unjudged(f"{path}: unexpected header")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS) or fields[2] not in ROLES or ":" not in fields[1]:
                raise Unjudged(f"{path}:{number}: unparsed line")
            row = dict(zip(COLUMNS, fields))
            for key in COLUMNS[4:]:
                row[key] = value(row[key])
            direction, port = row["port"].split(":", 1)
            ports[(row["slice"], port)].append(dict(row, direction=direction))
    if not ports:
        raise Unjudged(f"{path}: no pins")
    return ports


def only(rows, role, where):
    found = [row for row in rows if row["role"] == role]
    if len(found) != 1:
        raise Unjudged(f"{where}: {len(found)} pins of role {role}")
    return found[0]


def group_of(port, direction):
    name = re.sub(r"\[\d+\]$", "", port)
    for group, side, test in GROUPS:
        if side == direction and test(name):
            return group
    return None


def edges(row, side):
    return {"rise": row[f"arrival_{side}_rise"], "fall": row[f"arrival_{side}_fall"]}


def measure(flat, model):
    """(group, quantity, port, edge, flat ps, model ps) for every timed pin."""
    found = []
    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))[:3]
        raise Unjudged(f"the two sessions list different slice pins, such as {missing}")
    for slice_name in SLICES:
        if (slice_name, "clk") not in flat:
            raise Unjudged(f"no clk pin of {slice_name}")

        # The flat session has no timing point at the slice pin, so a pin's
        # flat arrival is the top-side pin's arrival there plus or minus the
        # top-side wire that the model session times up to the model pin.
        where = f"{slice_name}/clk"
        flat_driver = only(flat[(slice_name, "clk")], "outer_driver", where)
        model_driver = only(model[(slice_name, "clk")], "outer_driver", where)
        model_clock = only(model[(slice_name, "clk")], "model_pin", where)
        if flat_driver["pin"] != model_driver["pin"]:
            raise Unjudged(f"{where}: driven by {flat_driver['pin']} flat and {model_driver['pin']} with the model")
        clock = {}
        for side in ("max", "min"):
            key = f"arrival_{side}_rise"
            if None in (flat_driver[key], model_driver[key], model_clock[key]):
                raise Unjudged(f"{where}: no clock arrival")
            clock[("flat", side)] = flat_driver[key] + model_clock[key] - model_driver[key]
            clock[("model", side)] = model_clock[key]

        for (name, port), flat_rows in sorted(flat.items()):
            if name != slice_name or port == "clk":
                continue
            where = f"{slice_name}/{port}"
            direction = flat_rows[0]["direction"]
            group = group_of(port, direction)
            if group is None:
                raise Unjudged(f"{where}: {direction} in no port group")
            model_pin = only(model[(name, port)], "model_pin", where)
            if direction == "input":
                flat_driver = only(flat_rows, "outer_driver", where)
                model_driver = only(model[(name, port)], "outer_driver", where)
                if flat_driver["pin"] != model_driver["pin"]:
                    raise Unjudged(f"{where}: driven by {flat_driver['pin']} flat and {model_driver['pin']} with the model")
                inner = [row for row in flat_rows if row["role"] == "inner_load"]
                for edge in ("rise", "fall"):
                    late = model_pin[f"arrival_max_{edge}"]
                    early = model_pin[f"arrival_min_{edge}"]
                    setup = [row[f"slack_max_{edge}"] for row in inner if row[f"slack_max_{edge}"] is not None]
                    hold = [row[f"slack_min_{edge}"] for row in inner if row[f"slack_min_{edge}"] is not None]
                    model_setup = model_pin[f"slack_max_{edge}"]
                    model_hold = model_pin[f"slack_min_{edge}"]
                    if bool(setup) != (model_setup is not None) or bool(hold) != (model_hold is not None):
                        raise Unjudged(f"{where} {edge}: checked in one session only")
                    if not setup and not hold:
                        continue
                    flat_late = flat_driver[f"arrival_max_{edge}"] + late - model_driver[f"arrival_max_{edge}"]
                    flat_early = flat_driver[f"arrival_min_{edge}"] + early - model_driver[f"arrival_min_{edge}"]
                    # Requirement at the slice pin against its clk pin: data
                    # delay and setup less the capture clock's latency, and for
                    # hold the launch clock's latency and hold less the data delay.
                    if setup:
                        found.append((group, "setup", where, edge,
                                      PERIOD - SETUP_UNCERTAINTY + clock[("flat", "min")] - flat_late - min(setup),
                                      PERIOD - SETUP_UNCERTAINTY + clock[("model", "min")] - late - model_setup))
                    if hold:
                        found.append((group, "hold", where, edge,
                                      flat_early - min(hold) - HOLD_UNCERTAINTY - clock[("flat", "max")],
                                      early - model_hold - HOLD_UNCERTAINTY - clock[("model", "max")]))
            else:
                loads = {row["pin"]: row for row in model[(name, port)] if row["role"] == "outer_load"}
                for edge in ("rise", "fall"):
                    for side in ("max", "min"):
                        key = f"arrival_{side}_{edge}"
                        estimates = []
                        for row in flat_rows:
                            if row["role"] != "outer_load" or row[key] is None:
                                continue
                            if row["pin"] not in loads or loads[row["pin"]][key] is None:
                                raise Unjudged(f"{where}: load {row['pin']} not timed with the model")
                            estimates.append(row[key] - loads[row["pin"]][key] + model_pin[key])
                        if not estimates and model_pin[key] is None:
                            continue
                        if not estimates or model_pin[key] is None:
                            raise Unjudged(f"{where} {edge}: clock to output timed in one session only")
                        pick = max if side == "max" else min
                        quantity = "clock to output, late" if side == "max" else "clock to output, early"
                        found.append((group, quantity, where, edge,
                                      pick(estimates) - clock[("flat", side)],
                                      model_pin[key] - clock[("model", side)]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    lines = [f"corner {arguments.corner}, tolerance {arguments.tolerance:.1f} ps",
             f"flat {arguments.flat}", f"model {arguments.model}"]
    code = 0
    try:
        found = measure(read_ports(arguments.flat), read_ports(arguments.model))
        worst = {}
        for group, quantity, where, edge, flat, model in found:
            key = (group, quantity)
            if key not in worst or abs(model - flat) > abs(worst[key][2] - worst[key][1]):
                worst[key] = (where, flat, model, edge)
        for group, direction, test in GROUPS:
            if not any(key[0] == group for key in worst):
                raise Unjudged(f"no timed pin in group {group}")
        lines.append("")
        lines.append(f"{'group':16s} {'quantity':24s} {'flat':>8s} {'model':>8s} {'diff':>7s}  worst at")
        for group, direction, test in GROUPS:
            for quantity in ("setup", "hold", "clock to output, late", "clock to output, early"):
                if (group, quantity) not in worst:
                    continue
                where, flat, model, edge = worst[(group, quantity)]
                over = abs(model - flat) > arguments.tolerance
                code = max(code, int(over))
                lines.append(f"{group:16s} {quantity:24s} {flat:8.1f} {model:8.1f} {model - flat:+7.1f}  "
                             f"{where} {edge}{'  OVER' if over else ''}")
        lines.append("")
        lines.append(f"result {'FAIL' if code else 'PASS'}")
    except Unjudged as problem:
        lines.append(f"ERROR {problem}")
        lines.append("result ERROR")
        code = 2
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return code


if __name__ == "__main__":
    sys.exit(main())
