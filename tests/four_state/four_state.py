#!/usr/bin/env python3
# ============================================================================
# four_state.py : four-state reset and writeback simulation of mdc_top
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

CREDIT_OUTPUTS = {"west_req_crd", "west_wdata_crd", "east_rsp_crd", "east_rdata_crd"}
VALID_OUTPUTS = {"west_rsp_valid", "west_rdata_valid", "east_req_valid", "east_wdata_valid"}
INITIAL_CREDITS = 8
CREDIT_DELAY = 16

MACRO_MODELS = ["rtl/models/fakeram7_64x28.sv", "rtl/models/fakeregfile_128x64.sv",
                "tb/mdc_tsensor_stimulus.sv", "rtl/models/mdc_tsensor.sv",
                "tests/scan_shift/fakeram_256x128.sv"]


class CannotRun(Exception):
    pass


def sources(arguments, out):
    library = os.path.join(out, "cells.v")
    subprocess.run([sys.executable, os.path.join(ROOT, "tests/scan_shift/cell_library.py"), library],
                   check=True, stdout=subprocess.DEVNULL)
    models = [os.path.join(ROOT, path) for path in MACRO_MODELS]
    if arguments.kind == "netlist":
        return [library] + arguments.netlists + models

    # The synthesis list holds the sensor's black box, which the model replaces.
    with open(os.path.join(ROOT, "designs/mdc_top.json")) as handle:
        files = json.load(handle)["files"]
    rtl = []
    for path in files:
        if path == "rtl/mdc_tsensor.sv":
            continue
        if path.startswith("rtl/"):
            rtl.append(os.path.join(arguments.rtl, path[len("rtl/"):]))
        else:
            rtl.append(os.path.join(ROOT, path))
    return [library] + rtl + models


def simulate(arguments, out):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")
    files = sources(arguments, out) + [os.path.join(HERE, "four_state_tb.sv")]
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")
    image = os.path.join(out, "four_state.vvp")
    with open(os.path.join(out, "compile.log"), "w") as log:
        try:
            result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb"] + files,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CannotRun("iverilog timed out")
    if result.returncode != 0:
        errors = [line.strip() for line in open(os.path.join(out, "compile.log")) if "error" in line]
        raise CannotRun(f"iverilog failed ({errors[0] if errors else 'no message'}), see {out}/compile.log")

    try:
        result = subprocess.run(["vvp", "-n", image, f"+payload={arguments.payload}"],
                                capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation timed out after {arguments.timeout} s")
    text = result.stdout + result.stderr
    with open(os.path.join(out, "simulation.log"), "w") as log:
        log.write(text)

    outputs = {}
    done = None
    traffic = None
    for line in text.splitlines():
        match = re.match(r"^OUTPUT (\w+) unknown_in_reset (\d+) unknown_after (\d+) first_unknown (-?\d+) "
                         r"high_in_reset (\d+) pulses (\d+) first_pulse (-?\d+)$", line)
        if match:
            keys = ("unknown_in_reset", "unknown_after", "first_unknown", "high_in_reset", "pulses", "first_pulse")
            outputs[match.group(1)] = dict(zip(keys, (int(value) for value in match.groups()[1:])))
        elif re.match(r"^DONE release_edge \d+ edges \d+$", line):
            done = [int(value) for value in line.split()[2::2]]
        elif re.match(r"^TRAFFIC responses \d+ of \d+ writebacks \d+ of \d+ beats \d+ unknown_beats \d+ "
                      r"first_unknown -?\d+$", line):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            keys = ("responses", "requests", "writebacks", "lines", "beats", "unknown_beats", "first_unknown")
            traffic = dict(zip(keys, values))
        elif re.search(r"\$finish called at \d+", line):
            continue
        else:
            raise CannotRun(f"unexpected simulator line: {line[:120]}")
    if done is None or traffic is None or set(outputs) != CREDIT_OUTPUTS | VALID_OUTPUTS or result.returncode != 0:
        raise CannotRun(f"simulation did not finish, see {out}/simulation.log")
    return outputs, done, traffic


def judge(outputs, release_edge):
    lines = [f"{'output':<18}  {'X in reset':>10}  {'X after':>7}  {'high in reset':>13}  "
             f"{'pulses':>6}  {'first':>5}  result"]
    misses = []
    for name in sorted(outputs):
        result = outputs[name]
        problems = []
        if result["unknown_in_reset"] or result["unknown_after"]:
            problems.append(f"unknown from edge {result['first_unknown']}")
        if result["high_in_reset"]:
            problems.append("1 during reset")
        if name in VALID_OUTPUTS and result["pulses"]:
            problems.append("valid with idle inputs")
        if name in CREDIT_OUTPUTS:
            if result["pulses"] != INITIAL_CREDITS:
                problems.append(f"{result['pulses']} credits, {INITIAL_CREDITS} expected")
            elif result["first_pulse"] < release_edge + CREDIT_DELAY:
                problems.append(f"first credit {result['first_pulse'] - release_edge} cycles after release")
        first = result["first_pulse"] - release_edge if result["first_pulse"] >= 0 else "-"
        lines.append(f"{name:<18}  {result['unknown_in_reset']:>10}  {result['unknown_after']:>7}  "
                     f"{result['high_in_reset']:>13}  {result['pulses']:>6}  {first:>5}  "
                     f"{'; '.join(problems) or 'ok'}")
        misses += [f"{name}: {problem}" for problem in problems]
    return lines, misses


# A dirty victim and a flush of the other four dirty lines give five
# writebacks of two beats each.
def judge_traffic(traffic):
    line = (f"traffic: {traffic['responses']} of {traffic['requests']} responses, "
            f"{traffic['writebacks']} of {traffic['lines']} writebacks, {traffic['beats']} beats on east_wdata, "
            f"{traffic['unknown_beats']} with an unknown bit")
    misses = []
    if traffic["unknown_beats"]:
        misses.append(f"east_wdata_data: unknown bits in {traffic['unknown_beats']} of {traffic['beats']} beats "
                      f"while east_wdata_valid is 1, first at edge {traffic['first_unknown']}")
    if traffic["responses"] != traffic["requests"]:
        misses.append(f"traffic: {traffic['responses']} of {traffic['requests']} responses")
    if traffic["writebacks"] != traffic["lines"] or traffic["beats"] != 2 * traffic["writebacks"]:
        misses.append(f"traffic: {traffic['writebacks']} writebacks with {traffic['beats']} beats, "
                      f"{traffic['lines']} with {2 * traffic['lines']} expected")
    return line, misses


def main():
    parser = argparse.ArgumentParser(description="Four-state reset and writeback simulation of mdc_top.")
    parser.add_argument("kind", choices=("rtl", "netlist"))
    parser.add_argument("netlists", nargs="*", help="netlist: TOP_NETLIST SLICE_NETLIST")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--payload", choices=("x", "0"), default="x", help="value of idle payload inputs")
    parser.add_argument("--out", default=None)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    arguments = parser.parse_args()
    if len(arguments.netlists) != (2 if arguments.kind == "netlist" else 0):
        parser.error("netlist takes the top's and the slice's netlist, rtl takes none")
    out = arguments.out or os.path.join(ROOT, "build", "checks", f"four_state_{arguments.kind}")
    os.makedirs(out, exist_ok=True)

    try:
        outputs, (release_edge, edges), traffic = simulate(arguments, out)
    except (CannotRun, subprocess.CalledProcessError, OSError, SystemExit) as error:
        print(f"four-state {arguments.kind}: ERROR, cannot run: {error}")
        return 2

    lines, misses = judge(outputs, release_edge)
    traffic_line, traffic_misses = judge_traffic(traffic)
    misses += traffic_misses
    lines.append("")
    lines.append(f"rst_n released after edge {release_edge}, {edges - release_edge} cycles run after it, "
                 f"idle payload {arguments.payload}")
    lines.append(traffic_line)
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"four-state {arguments.kind}: {'MISS' if misses else 'PASS'}")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(out, "four_state.txt"), "w") as handle:
        handle.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
