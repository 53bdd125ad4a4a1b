#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace and shift-simulate every scan chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)

import cell_library  # noqa: E402
import netlist       # noqa: E402

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
DOMAINS = {"clk": 0, "sensor_clk": 1}
MACROS = {"fakeram7_64x28", "fakeram_256x128", "fakeregfile_128x64", "mdc_tsensor"}
COMPILE_SECONDS = 1800


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------- chain plan
def chain_plan(config):
    """Clock port of each scan port index, from SCAN_CHAIN_PLAN in config.mk."""
    with open(config) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+SCAN_CHAIN_PLAN\s*[:?]?=\s*(.*)$", line)
            if match:
                plan = {}
                for clock, indices in re.findall(r"(\w+)\s*\{([\d\s]+)\}", match.group(1)):
                    for index in indices.split():
                        plan[int(index)] = clock
                if not plan:
                    raise CannotRun(f"SCAN_CHAIN_PLAN in {config} not understood")
                return plan
    raise CannotRun(f"no SCAN_CHAIN_PLAN in {config}")


# ---------------------------------------------------------------- connectivity
class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.input_port = {}
        self.output_port = {}
        self.flops = []
        self.kind = {}
        self.unknown_cells = set()

        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.input_port[module.net(bit)] = bit
                else:
                    self.output_port[module.net(bit)] = bit

        for inst, (cell, pins) in module.instances.items():
            match = CELL_NAME.match(cell)
            if match and match.group(1) in cells:
                base = match.group(1)
                directions = dict(cells[base])
                self.kind[inst] = classify(base)
                if self.kind[inst] == "flop":
                    self.flops.append(inst)
            elif match and match.group(1) in cell_library.PHYSICAL:
                continue
            elif cell in blocks:
                directions = blocks[cell]
                self.kind[inst] = "block"
            else:
                if cell not in MACROS:
                    self.unknown_cells.add(cell)
                continue
            for pin, net in pins.items():
                direction = directions.get(pin.split("[")[0])
                net = module.net(net)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((inst, pin))

        self.clock_of_net = {}

    def pin_net(self, inst, pin):
        net = self.module.instances[inst][1].get(pin)
        return None if net is None else self.module.net(net)

    def cell(self, inst):
        return self.module.instances[inst][0]

    def clock_source(self, net):
        """Port reached by walking back from a clock pin through buffers,
        inverters and clock gates."""
        start = net = self.module.net(net)
        if start in self.clock_of_net:
            return self.clock_of_net[start]
        source = None
        for _ in range(200):
            if net in self.input_port:
                source = self.input_port[net]
                break
            if net not in self.driver:
                break
            inst, _pin = self.driver[net]
            kind = self.kind.get(inst)
            if kind in ("buffer", "inverter"):
                net = self.pin_net(inst, "A")
            elif kind == "gate":
                net = self.pin_net(inst, "CLK")
            else:
                break
            if net is None:
                break
        self.clock_of_net[start] = source
        return source


def classify(base):
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINVDC")):
        return "inverter"
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("DFF", "DHL", "DLL", "SDF")):
        return "plain"
    return "logic"


class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = []
        self.inversions = 0
        self.clocks = set()
        self.slices = []
        self.error = None


def follow(level, net):
    """Chain inputs reached from a net through buffers and inverters, each
    with the parity of the inverters on the way."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if level.output_port.get(net, "").startswith("scan_out["):
            sinks.append(("port", level.output_port[net], parity))
        for inst, pin in level.loads.get(net, ()):
            kind = level.kind[inst]
            if kind in ("buffer", "inverter") and pin == "A":
                output = level.pin_net(inst, "Y")
                if output is not None:
                    stack.append((output, parity ^ (kind == "inverter")))
            elif kind == "flop" and pin == "SI":
                sinks.append(("flop", inst, parity))
            elif kind == "block" and pin.startswith("scan_in["):
                sinks.append(("slice", (inst, int(pin[8:-1])), parity))
    return sinks


def trace(level, index, slice_chains):
    chain = Chain(index)
    net = level.module.net(f"scan_in[{index}]")
    on_chain = set()
    last = f"scan_in[{index}]"
    limit = len(level.flops) + 2 * sum(len(c.stages) for c in slice_chains.values()) + 10
    while True:
        sinks = follow(level, net)
        if not sinks:
            chain.error = f"breaks after {last}: no scan input or scan_out port is reached"
            return chain
        if len(sinks) > 1:
            chain.error = f"branches after {last} to {len(sinks)} chain inputs"
            return chain
        kind, target, parity = sinks[0]
        chain.inversions += parity
        if kind == "port":
            if target != f"scan_out[{index}]":
                chain.error = f"leaves on {target}"
            return chain
        if kind == "flop":
            if target in on_chain:
                chain.error = f"loops back to {target}"
                return chain
            on_chain.add(target)
            chain.stages.append(target)
            chain.inversions += 1
            chain.clocks.add(level.clock_source(level.pin_net(target, "CLK") or ""))
            net = level.pin_net(target, "QN")
            last = target
            if net is None:
                chain.error = f"QN of {target} is unconnected"
                return chain
        else:
            inst, sub_index = target
            sub = slice_chains[sub_index]
            if sub.error:
                chain.error = f"passes through chain {sub_index} of {inst}, which {sub.error}"
                return chain
            chain.slices.append((inst, sub_index))
            chain.stages += [f"{inst}/{stage}" for stage in sub.stages]
            chain.inversions += sub.inversions
            for clock in sub.clocks:
                chain.clocks.add(level.clock_source(level.pin_net(inst, clock) or ""))
            net = level.pin_net(inst, f"scan_out[{sub_index}]")
            last = f"{inst}/scan_out[{sub_index}]"
            if net is None:
                chain.error = f"{last} is unconnected"
                return chain
        if len(chain.stages) > limit:
            chain.error = "does not end"
            return chain


def trace_level(module, cells, blocks, slice_chains, misses):
    level = Level(module, cells, blocks)
    if level.unknown_cells:
        raise CannotRun(f"cells without a model in {module.name}: {', '.join(sorted(level.unknown_cells))}")
    ports = module.ports.get("scan_in")
    if ports is None or module.ports.get("scan_out") is None:
        raise CannotRun(f"{module.name} has no scan_in or scan_out port")
    chains = {}
    for index in range(len(ports[1])):
        chains[index] = trace(level, index, slice_chains)

    # Every scan flop must sit on exactly one chain.
    on_chains = set()
    for chain in chains.values():
        on_chains.update(stage for stage in chain.stages if "/" not in stage)
    plain = [inst for inst, kind in level.kind.items() if kind == "plain"]
    if plain:
        misses.append(f"{module.name}: {len(plain)} flip-flops without scan, first {plain[0]}")
    off = [inst for inst in level.flops if inst not in on_chains]
    if off and all(chain.error is None for chain in chains.values()):
        misses.append(f"{module.name}: {len(off)} scan flip-flops on no chain, first {off[0]}")
    elif off:
        misses.append(f"{module.name}: {len(off)} scan flip-flops not reached from a scan input")
    return level, chains


# ---------------------------------------------------------------- simulation
def simulate(out, top_level, netlists, chains, timeout):
    library = os.path.join(out, "cells.v")
    subprocess.run([sys.executable, os.path.join(HERE, "cell_library.py"), library],
                   check=True, stdout=subprocess.DEVNULL)
    models = [os.path.join(ROOT, path) for path in (
        "rtl/models/fakeram7_64x28.sv",
        "rtl/models/fakeregfile_128x64.sv",
        "tb/mdc_tsensor_stimulus.sv",
        "rtl/models/mdc_tsensor.sv",
        "tests/scan_shift/fakeram_256x128.sv",
        "tests/scan_shift/scan_shift_tb.sv")]
    for path in models + netlists:
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")
    image = os.path.join(out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"]
    if top_level:
        command.append("-DLEVEL_TOP")
    command += [library] + netlists + models
    with open(os.path.join(out, "compile.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_SECONDS)
        except subprocess.TimeoutExpired:
            raise CannotRun("iverilog timed out")
    if result.returncode != 0:
        errors = [line.strip() for line in open(os.path.join(out, "compile.log")) if "error" in line]
        raise CannotRun(f"iverilog failed ({errors[0] if errors else 'no message'}), see {out}/compile.log")

    longest = max([len(chain.stages) for chain in chains.values() if chain.error is None] + [1])
    cycles = 2 * longest + 32
    arguments = [f"+cycles={cycles}"]
    for index, chain in chains.items():
        length = 0 if chain.error else len(chain.stages)
        clock = next(iter(chain.clocks)) if len(chain.clocks) == 1 else "clk"
        arguments += [f"+length{index}={length}", f"+invert{index}={chain.inversions % 2}",
                      f"+domain{index}={DOMAINS.get(clock, 0)}"]
    # The log is written as the simulation runs, so that a long run can be
    # followed.
    started = time.time()
    log_path = os.path.join(out, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", image] + arguments, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"simulation timed out after {timeout} s")
    seconds = time.time() - started
    with open(log_path) as log:
        output = log.read()

    seen = {}
    done = None
    for line in output.splitlines():
        match = re.match(r"^CHAIN (\d+) first_known (-?\d+) checked (\d+) mismatches (\d+) "
                         r"unknown (\d+) first_error (-?\d+)$", line)
        if match:
            values = [int(value) for value in match.groups()]
            seen[values[0]] = dict(zip(("first_known", "checked", "mismatches", "unknown", "first_error"),
                                       values[1:]))
        elif re.match(r"^DONE \d+$", line):
            done = int(line.split()[1])
        elif re.search(r"\$finish called at \d+", line) or re.match(r"^SHIFT \d+ of \d+$", line):
            continue
        else:
            raise CannotRun(f"unexpected simulator line: {line[:120]}")
    if done != cycles or set(seen) != set(chains) or result.returncode != 0:
        raise CannotRun(f"simulation did not finish, see {out}/simulation.log")
    return seen, cycles, seconds


# ---------------------------------------------------------------- main
def run(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")

    cells = {}
    for path in cell_library.model_files(os.environ.get("FLOW_HOME", "/opt/orfs/flow")):
        cells.update(cell_library.cells_of(open(path).read()))

    misses = []
    slice_path = arguments.netlists[-1]
    try:
        slice_module = netlist.read(slice_path).get("mdc_slice")
    except (OSError, netlist.NetlistError) as error:
        raise CannotRun(f"{slice_path}: {error}")
    if slice_module is None:
        raise CannotRun(f"{slice_path} holds no mdc_slice")

    slice_plan = chain_plan(os.path.join(ROOT, "flow/mdc_slice/config.mk"))
    _, slice_chains = trace_level(slice_module, cells, {}, {}, misses)
    check_clocks("mdc_slice", slice_chains, slice_plan, misses)
    chains = slice_chains

    if arguments.level == "top":
        try:
            top_module = netlist.read(arguments.netlists[0]).get("mdc_top")
        except (OSError, netlist.NetlistError) as error:
            raise CannotRun(f"{arguments.netlists[0]}: {error}")
        if top_module is None:
            raise CannotRun(f"{arguments.netlists[0]} holds no mdc_top")
        blocks = {"mdc_slice": {name: direction for name, (direction, _) in slice_module.ports.items()}}
        top_plan = chain_plan(os.path.join(ROOT, "flow/mdc_top/config.mk"))
        _, chains = trace_level(top_module, cells, blocks, slice_chains, misses)

        # Chains below 16 run through slice n = index / 4, its chain index % 4.
        plan = dict(top_plan)
        used = {}
        for index, chain in chains.items():
            if chain.error:
                continue
            if index in top_plan:
                if chain.slices:
                    misses.append(f"chain {index} of the top passes through {chain.slices[0][0]}")
            else:
                expected = [(f"u_slice{index // 4}", index % 4)]
                if chain.slices != expected:
                    misses.append(f"chain {index} runs through {chain.slices or 'no slice'}, "
                                  f"expected chain {index % 4} of u_slice{index // 4}")
                plan[index] = "clk"
            for pair in chain.slices:
                used[pair] = used.get(pair, 0) + 1
        for inst, (cell, _) in top_module.instances.items():
            if cell == "mdc_slice":
                for sub_index in slice_chains:
                    if used.get((inst, sub_index), 0) != 1 and not any(c.error for c in chains.values()):
                        misses.append(f"chain {sub_index} of {inst} is used {used.get((inst, sub_index), 0)} times")
        check_clocks("mdc_top", chains, plan, misses)

    for index, chain in chains.items():
        if chain.error:
            misses.append(f"chain {index} cannot be traced: it {chain.error}")

    seen, cycles, seconds = simulate(out, arguments.level == "top", arguments.netlists, chains,
                                     arguments.timeout)

    # ---------------------------------------------------------------- report
    lines = [f"{'chain':>5}  {'clock':<10}  {'traced':>6}  {'inverting':>9}  {'seen':>6}  "
             f"{'checked':>7}  {'wrong':>5}  {'X':>5}  result"]
    for index, chain in chains.items():
        result = seen[index]
        clock = ",".join(sorted(str(c) for c in chain.clocks)) or "-"
        traced = "-" if chain.error else str(len(chain.stages))
        problems = []
        if chain.error:
            problems.append("not traced")
        else:
            if result["first_known"] != len(chain.stages):
                problems.append(f"output known after {result['first_known']} shifts")
            if result["checked"] <= len(chain.stages):
                problems.append("pattern not longer than the chain")
        if result["mismatches"] or result["unknown"]:
            problems.append(f"first error after {result['first_error']} shifts")
        if problems and not chain.error:
            misses.append(f"chain {index}: " + ", ".join(problems))
        lines.append(f"{index:>5}  {clock:<10}  {traced:>6}  {chain.inversions % 2:>9}  "
                     f"{result['first_known']:>6}  {result['checked']:>7}  {result['mismatches']:>5}  "
                     f"{result['unknown']:>5}  {'; '.join(problems) or 'ok'}")
    flops = sum(len(chain.stages) for chain in chains.values())
    lines.append("")
    lines.append(f"{len(chains)} chains, {flops} flip-flops traced, {cycles} shift cycles, "
                 f"simulation {seconds:.0f} s")
    for miss in misses:
        lines.append(f"MISS {miss}")
    verdict = "MISS" if misses else "PASS"
    lines.append(f"scan shift of {arguments.level}: {verdict}")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(out, "scan_shift.txt"), "w") as handle:
        handle.write(text + "\n")
    return 1 if misses else 0


def check_clocks(name, chains, plan, misses):
    for index, chain in chains.items():
        if chain.error:
            continue
        expected = plan.get(index)
        if expected is None:
            misses.append(f"{name}: scan_in[{index}] is not in the chain plan")
        elif chain.clocks != {expected}:
            found = ", ".join(sorted(str(clock) for clock in chain.clocks))
            misses.append(f"{name}: chain {index} should run on {expected}, its flops are clocked from {found}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("netlists", nargs="+", help="slice: SLICE_NETLIST; top: TOP_NETLIST SLICE_NETLIST")
    parser.add_argument("--out", default=None)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time-out in seconds")
    arguments = parser.parse_args()
    if len(arguments.netlists) != (2 if arguments.level == "top" else 1):
        parser.error("slice takes one netlist, top takes the top's and the slice's")
    if arguments.out is None:
        arguments.out = os.path.join(ROOT, "build", "checks", f"scan_shift_{arguments.level}")
    try:
        return run(arguments)
    except (CannotRun, subprocess.CalledProcessError, OSError, SystemExit) as error:
        print(f"scan shift of {arguments.level}: ERROR, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
