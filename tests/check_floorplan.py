# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
# Run as: openroad -python -no_init tests/check_floorplan.py LEVEL DB.odb CONFIG.mk
# Exits 1 on any miss and 2 when the check cannot run.

import os
import re
import sys

import odb

TARGETS = {
    "mdc_slice": {
        "utilization_pct": (52.0, 3.0),
        "top_layer": "M6",
        "pin_edges": {"*": "south"},
        "macros": {
            "fakeram_256x128": {"count": 4, "orient": {"R0", "MY"}, "flush": "north_or_south"},
            "fakeram7_64x28":  {"count": 4, "orient": {"R0", "MY", "MX", "R180"}},
        },
        "scan_chains": {"clk": 4},
    },
    "mdc_top": {
        "utilization_pct": None,
        "top_layer": "M7",
        "pin_edges": {"west_*": "west", "east_*": "east", "sensor_*": "south"},
        "macros": {
            "mdc_slice":          {"count": 4, "orient": {"R0", "MX"}},
            "fakeregfile_128x64": {"count": 2, "orient": {"R0", "MY", "MX", "R180"}},
            "mdc_tsensor":        {"count": 1, "orient": {"R0", "MY", "MX", "R180"}},
        },
        "slice_rows": {"north": "R0", "south": "MX", "channel_um": 12.0},
        "sensor": {"center_um": 20.0, "halo_um": 5.0, "blocked_layers": ["M1", "M2", "M3", "M4", "M5", "M6"]},
        "scan_chains": {"clk": 4, "sensor_clk": 1},
    },
}

misses = []
notes = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def passed(text):
    print(f"ok    {text}")


def finish(code):
    # openroad's Python turns sys.exit into a traceback and exit status 0.
    sys.stdout.flush()
    os._exit(code)


def cannot_run(text):
    print(f"check_floorplan: cannot run: {text}")
    finish(2)


def crashed(kind, value, trace):
    import traceback
    traceback.print_exception(kind, value, trace)
    cannot_run(f"{kind.__name__}: {value}")


sys.excepthook = crashed


if len(sys.argv) != 4 or sys.argv[1] not in TARGETS:
    cannot_run("usage: check_floorplan.py LEVEL DB.odb CONFIG.mk, LEVEL one of " + ", ".join(TARGETS))
level, odb_path, config_path = sys.argv[1:]
target = TARGETS[level]

database = odb.read_db(odb.dbDatabase.create(), odb_path)
if database is None or database.getChip() is None or database.getChip().getBlock() is None:
    cannot_run(f"no block in {odb_path}")
block = database.getChip().getBlock()
if block.getName() != level:
    cannot_run(f"{odb_path} holds {block.getName()}, not {level}")
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / micron


# ---------------------------------------------------------------- flow settings
try:
    config = open(config_path).read()
except OSError as error:
    cannot_run(str(error))
setting = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
if not setting:
    cannot_run(f"MAX_ROUTING_LAYER is not set in {config_path}")
if setting.group(1) != target["top_layer"]:
    miss(f"flow routes up to {setting.group(1)}, target {target['top_layer']}")
else:
    passed(f"flow routes up to {setting.group(1)}")

# ---------------------------------------------------------------- placement state
instances = list(block.getInsts())
if not instances:
    cannot_run("the block has no instances")
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
if unplaced:
    miss(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")
else:
    passed(f"all {len(instances)} instances placed")

# ---------------------------------------------------------------- utilization
core_area = um(core.dx()) * um(core.dy())
used = 0.0
for inst in instances:
    master = inst.getMaster()
    if master.isFiller():
        continue
    used += um(master.getWidth()) * um(master.getHeight())
utilization = 100.0 * used / core_area
if target["utilization_pct"]:
    aim, tolerance = target["utilization_pct"]
    if abs(utilization - aim) > tolerance:
        miss(f"utilization {utilization:.1f}%, target {aim:.0f} +/- {tolerance:.0f}%")
    else:
        passed(f"utilization {utilization:.1f}%")
else:
    notes.append(f"utilization {utilization:.1f}% (no target at this level)")

# ---------------------------------------------------------------- macros
by_master = {}
for inst in instances:
    if inst.getMaster().isBlock():
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
for name, rule in target["macros"].items():
    found = by_master.get(name, [])
    if len(found) != rule["count"]:
        miss(f"{len(found)} instances of {name}, target {rule['count']}")
        continue
    for inst in found:
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in rule["orient"]:
            miss(f"{inst.getName()} is {orient}, allowed {sorted(rule['orient'])}")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            if name != "mdc_slice":
                miss(f"{inst.getName()} lies outside the core")
        # Flush means no row fits between the macro and the core edge.
        row = int(0.27 * micron)
        if rule.get("flush") == "north_or_south" and box.yMin() - core.yMin() >= row and core.yMax() - box.yMax() >= row:
            miss(f"{inst.getName()} is flush with neither the north nor the south core edge")
    passed(f"{len(found)} x {name} checked")

# ---------------------------------------------------------------- slice rows and channels
if "slice_rows" in target:
    rule = target["slice_rows"]
    slices = sorted(by_master.get("mdc_slice", []), key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    middle = (die.yMin() + die.yMax()) / 2
    for inst in slices:
        row = "north" if inst.getBBox().yMin() > middle else "south"
        if inst.getOrient() != rule[row]:
            miss(f"{inst.getName()} in the {row} row is {inst.getOrient()}, target {rule[row]}")
    for row in ("north", "south"):
        members = sorted([inst for inst in slices if (inst.getBBox().yMin() > middle) == (row == "north")],
                         key=lambda inst: inst.getBBox().xMin())
        if len(members) != 2:
            miss(f"{len(members)} slices in the {row} row, target 2")
            continue
        channel = um(members[1].getBBox().xMin() - members[0].getBBox().xMax())
        if channel > rule["channel_um"] or channel < 0:
            miss(f"{row} channel {channel:.2f} um, target 0 to {rule['channel_um']} um")
        else:
            passed(f"{row} channel {channel:.2f} um")

# ---------------------------------------------------------------- sensor keep-outs
if "sensor" in target:
    rule = target["sensor"]
    sensors = by_master.get("mdc_tsensor", [])
    if len(sensors) == 1:
        box = sensors[0].getBBox()
        dx = um((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
        dy = um((box.yMin() + box.yMax()) / 2 - (die.yMin() + die.yMax()) / 2)
        distance = (dx * dx + dy * dy) ** 0.5
        if distance > rule["center_um"]:
            miss(f"sensor centre {distance:.1f} um from the die centre, target {rule['center_um']} um")
        else:
            passed(f"sensor centre {distance:.1f} um from the die centre")
        halo = int(rule["halo_um"] * micron)
        keep = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        intruders = []
        for inst in instances:
            if inst.getName() == sensors[0].getName() or not inst.isPlaced():
                continue
            other = inst.getBBox()
            if other.xMin() < keep[2] and other.xMax() > keep[0] and other.yMin() < keep[3] and other.yMax() > keep[1]:
                intruders.append(inst.getName())
        if intruders:
            miss(f"{len(intruders)} cells in the sensor halo, first {intruders[0]}")
        else:
            passed("sensor halo free of cells")
        # Each layer must be covered over at least 95% of the body; the
        # sensor's own pin strips may stay open.
        covered = {}
        body = um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())
        for obstruction in block.getObstructions():
            shape = obstruction.getBBox()
            width = min(shape.xMax(), box.xMax()) - max(shape.xMin(), box.xMin())
            height = min(shape.yMax(), box.yMax()) - max(shape.yMin(), box.yMin())
            if width > 0 and height > 0:
                layer = shape.getTechLayer().getName()
                covered[layer] = covered.get(layer, 0.0) + um(width) * um(height)
        blocked = {layer for layer, area in covered.items() if area >= 0.95 * body}
        missing = [layer for layer in rule["blocked_layers"] if layer not in blocked]
        if missing:
            miss(f"no routing blockage over the sensor on {', '.join(missing)}")
        else:
            passed(f"routing blocked over the sensor on {', '.join(rule['blocked_layers'])}")

# ---------------------------------------------------------------- pins
layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
top_index = layers.index(target["top_layer"])


def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


signal_pins = 0
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    name = terminal.getName()
    wanted = None
    for pattern, side in target["pin_edges"].items():
        if re.fullmatch(pattern.replace("*", ".*"), name):
            wanted = side
            break
    pins = list(terminal.getBPins())
    if not pins:
        miss(f"port {name} has no pin shape")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            signal_pins += 1
            layer = box.getTechLayer().getName()
            if layer in layers and layers.index(layer) > top_index:
                miss(f"port {name} on {layer}, above {target['top_layer']}")
            if wanted and edge_of(box) != wanted:
                miss(f"port {name} on the {edge_of(box)} edge, target {wanted}")
passed(f"{signal_pins} signal pin shapes checked")

# ---------------------------------------------------------------- scan chains
flops = [inst for inst in instances if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(("SDF", "ICG"))]
if plain:
    miss(f"{len(plain)} flip-flops without a scan twin, first {plain[0]}")
else:
    passed(f"{len(flops)} sequential cells are scan flip-flops or clock gates")


def clock_of(inst):
    """The root net of a register's clock, traced back through clock gates and buffers."""
    pin = inst.findITerm("CLK")
    net = pin.getNet() if pin else None
    for _ in range(64):
        if net is None:
            return ""
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term.getInst()
        if driver is None:
            return net.getName()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source else None
    return ""


# Chains are traced backward from each scan_out port: every net has one
# driver, so buffers that repair added on a flop's output cannot mislead it.
def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


chains = {}
for index in range(64):
    terminal = block.findBTerm(f"scan_out[{index}]")
    if terminal is None:
        break
    net = terminal.getNet()
    members = []
    for _ in range(100000):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            members.append(inst)
            source = inst.findITerm("SI")
        elif master.startswith(("BUF", "INV", "HB")):
            source = inst.findITerm("A")
        else:
            break
        net = source.getNet() if source else None
    origin = block.findBTerm(f"scan_in[{index}]")
    if members and net is not None and origin is not None and origin.getNet() is not None \
            and net.getName() != origin.getNet().getName():
        miss(f"chain {index} does not start at scan_in[{index}]")
    chains[index] = members

stitched = {index: members for index, members in chains.items() if members}
if not stitched:
    notes.append("no scan chain is stitched yet")
    miss("no scan chain is stitched")
else:
    domains = {}
    for index, members in stitched.items():
        clocks = set()
        for inst in members:
            clocks.add(clock_of(inst))
        if len(clocks) != 1:
            miss(f"chain {index} crosses clock nets {sorted(clocks)}")
        domains[index] = clocks
    in_chains = sum(len(members) for members in stitched.values())
    scan_flops = len([inst for inst in flops if inst.getMaster().getName().startswith("SDF")])
    if in_chains != scan_flops:
        miss(f"{in_chains} flip-flops on chains, {scan_flops} scan flip-flops in the design")
    expected = sum(target["scan_chains"].values())
    if len(stitched) != expected:
        miss(f"{len(stitched)} chains stitched, target {expected}")
    passed(f"{len(stitched)} chains, {in_chains} flip-flops, lengths {[len(m) for m in stitched.values()]}")

# ---------------------------------------------------------------- verdict
for note in notes:
    print(f"note  {note}")
print(f"check_floorplan {level}: {len(misses)} misses")
finish(1 if misses else 0)
