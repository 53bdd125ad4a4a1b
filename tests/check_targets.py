# ============================================================================
# check_targets.py : routed layout against outline, sensor and Vt targets
# ============================================================================
# Run as: openroad -python -no_init tests/check_targets.py slice SLICE.odb
#         openroad -python -no_init tests/check_targets.py top TOP.odb SLICE.odb
# Exits 1 on any miss and 2 when the check cannot run.

import os
import sys

import odb

# Utilization is held within 2 points of the 52% plan. The slice outline is
# fixed from its placement, and the tree and hold repair add up to about two
# points of area after that.
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 2.0

# The plan's die is 432 x 240 um (1.8:1), so "about 2:1" is held to within
# 10% of 2.
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.2

CHANNEL_UM = 12.0
SENSOR_CENTRE_UM = 20.0
SENSOR_HALO_UM = 5.0
SENSOR_ROUTING_FLOOR = "M7"
SENSOR_FEED_LAYERS = ("M8", "M9")
SENSOR_SUPPLIES = ("VDD", "VSS")
SLVT_PCT = 28.0

misses = []
notes = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def miss_each(items, summary, limit=20):
    miss(summary)
    for item in items[:limit]:
        print(f"MISS    {item}")
    if len(items) > limit:
        print(f"MISS    and {len(items) - limit} more")


def passed(text):
    print(f"ok    {text}")


def finish(code):
    # openroad's Python turns sys.exit into a traceback and exit status 0.
    sys.stdout.flush()
    os._exit(code)


def cannot_run(text):
    print(f"check_targets: cannot run: {text}")
    finish(2)


def crashed(kind, value, trace):
    import traceback
    traceback.print_exception(kind, value, trace)
    cannot_run(f"{kind.__name__}: {value}")


sys.excepthook = crashed


def load(path, name):
    if not os.path.isfile(path):
        cannot_run(f"no database at {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        cannot_run(f"no block in {path}")
    block = database.getChip().getBlock()
    if block.getName() != name:
        cannot_run(f"{path} holds {block.getName()}, not {name}")
    if not list(block.getInsts()):
        cannot_run(f"{path} has no instances")
    return database, block


def overlap(a, b):
    """Intersection of two (x0, y0, x1, y1) boxes, or None when they share no area."""
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x0 < x1 and y0 < y1:
        return (x0, y0, x1, y1)
    return None


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# ---------------------------------------------------------------- cell classes
# Fill and decap cells (LEF class CORE SPACER) are left out of every count.
# Taps and end caps count towards utilization, as the flow and the
# placement report count them, but not towards the Vt mix: the platform
# draws them, like fill, in RVT only, so counting them would lower the
# SLVT share without any change to the logic.
def is_fill(master):
    return master.isFiller()


def is_physical(master):
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL") \
        or master.isEndCap()


def vt_counts(block):
    logic = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        logic += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    return logic, slvt


def check_slvt(label, logic, slvt):
    if logic == 0:
        cannot_run(f"no standard cells counted for {label}")
    share = 100.0 * slvt / logic
    text = f"SLVT {share:.1f}% of {label} ({slvt} of {logic} cells), target at most {SLVT_PCT:.0f}%"
    if share > SLVT_PCT:
        miss(text)
    else:
        passed(text)


# ---------------------------------------------------------------- slice
def check_slice(block):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() / micron * core.dy() / micron
    if core_area <= 0:
        cannot_run("the slice has no core area")

    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        area = master.getWidth() / micron * master.getHeight() / micron
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    text = (f"slice utilization {utilization:.2f}% (cells {cells:.0f} + macros {macros:.0f} um2 over core "
            f"{core_area:.0f} um2), target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        miss(text)
    else:
        passed(text)

    logic, slvt = vt_counts(block)
    check_slvt("mdc_slice", logic, slvt)
    return logic, slvt


# ---------------------------------------------------------------- top outline and channels
def check_outline(block):
    micron = block.getDbUnitsPerMicron()
    polygon = block.getDieAreaPolygon()
    if not polygon.isRect():
        miss(f"die is a polygon of {len(polygon.getPoints())} points, not a rectangle")
    die = block.getDieArea()
    width = die.dx() / micron
    height = die.dy() / micron
    if height <= 0:
        cannot_run("the top has no die area")
    ratio = width / height
    text = f"die {width:.3f} x {height:.3f} um, west-east over south-north {ratio:.3f}, target {OUTLINE_RATIO:.1f} +/- {OUTLINE_TOLERANCE:.1f}"
    if abs(ratio - OUTLINE_RATIO) > OUTLINE_TOLERANCE + 1e-9:
        miss(text)
    else:
        passed(text)


def check_channels(block, slices):
    micron = block.getDbUnitsPerMicron()
    boxes = sorted((box_of(inst.getBBox()), inst.getName()) for inst in slices)
    channels = 0
    for i, (box, name) in enumerate(boxes):
        # The nearest slice to the east that shares some height is the
        # other side of the channel.
        neighbours = [(other, other_name) for other, other_name in boxes[i + 1:]
                      if other[1] < box[3] and other[3] > box[1] and other[0] >= box[0]]
        if not neighbours:
            continue
        other, other_name = min(neighbours, key=lambda item: item[0][0])
        width = (other[0] - box[2]) / micron
        channels += 1
        text = f"channel {name} to {other_name} {width:.3f} um, target 0 to {CHANNEL_UM:.0f} um"
        if width < 0 or width > CHANNEL_UM:
            miss(text)
        else:
            passed(text)
    if channels != 2:
        miss(f"{channels} channels between slices found, the floorplan has 2")


# ---------------------------------------------------------------- sensor
def layer_level(layer):
    """Routing level of a layer; a cut layer counts at its lower metal."""
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel()
    below = layer.getLowerLayer()
    return below.getRoutingLevel() if below is not None else 0


def check_sensor_place(block, sensor):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    box = box_of(sensor.getBBox())
    dx = ((box[0] + box[2]) - (die.xMin() + die.xMax())) / 2 / micron
    dy = ((box[1] + box[3]) - (die.yMin() + die.yMax())) / 2 / micron
    distance = (dx * dx + dy * dy) ** 0.5
    text = f"sensor centre {distance:.2f} um from the die centre ({dx:+.2f}, {dy:+.2f}), target at most {SENSOR_CENTRE_UM:.0f} um"
    if distance > SENSOR_CENTRE_UM:
        miss(text)
    else:
        passed(text)

    halo = int(round(SENSOR_HALO_UM * micron))
    keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    intruders = []
    for inst in block.getInsts():
        if inst.getName() == sensor.getName():
            continue
        if overlap(box_of(inst.getBBox()), keep):
            intruders.append(f"{inst.getName()} ({inst.getMaster().getName()})")
    if intruders:
        miss_each(intruders, f"{len(intruders)} instances in the sensor's {SENSOR_HALO_UM:.0f} um halo")
    else:
        passed(f"sensor's {SENSOR_HALO_UM:.0f} um halo free of instances, fill and taps included")


def placed(inst, shape):
    """A master shape's box in die coordinates."""
    bounds = inst.getBBox()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x0, y0, x1, y1 = box_of(shape)
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient not in ("R0", "MX", "MY", "R180"):
        cannot_run(f"{inst.getName()} is turned {orient}")
    return (bounds.xMin() + x0, bounds.yMin() + y0, bounds.xMin() + x1, bounds.yMin() + y1)


def sensor_openings(sensor):
    """The sensor's own obstructions by layer name, in die coordinates."""
    blocked = {}
    for shape in sensor.getMaster().getObstructions():
        blocked.setdefault(shape.getTechLayer().getName(), []).append(placed(sensor, shape))
    return blocked


def wire_shapes(net):
    """(bottom layer, top layer, box) of each segment and via of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                yield via.getBottomLayer(), via.getTopLayer(), box_of(item)
            else:
                layer = item.getTechLayer()
                yield layer, layer, box_of(item)


def special_shapes(net):
    for special in net.getSWires():
        for item in special.getWires():
            if item.isVia():
                via = item.getTechVia() or item.getBlockVia()
                yield via.getBottomLayer(), via.getTopLayer(), box_of(item)
            else:
                layer = item.getTechLayer()
                yield layer, layer, box_of(item)


def check_sensor_routing(block, sensor):
    tech = block.getDb().getTech()
    floor = tech.findLayer(SENSOR_ROUTING_FLOOR).getRoutingLevel()
    body = box_of(sensor.getBBox())
    blocked = sensor_openings(sensor)
    pin_nets = {term.getNet().getName() for term in sensor.getITerms()
                if term.getNet() is not None and term.getSigType() not in ("POWER", "GROUND")}

    offenders = []
    wires = 0
    for net in block.getNets():
        own = net.getName() in pin_nets
        shapes = [(False, item) for item in wire_shapes(net)] + [(True, item) for item in special_shapes(net)]
        for special, (bottom, top, box) in shapes:
            wires += 1
            if layer_level(bottom) >= floor:
                continue
            inside = overlap(box, body)
            if inside is None:
                continue
            # A wire of the sensor's own signal net may reach its pin where
            # the sensor's LEF leaves the pin layer open.
            if own and not special and bottom.getName() == top.getName() \
                    and not any(overlap(inside, rect) for rect in blocked.get(bottom.getName(), [])):
                continue
            layers = bottom.getName() if bottom == top else f"{bottom.getName()}-{top.getName()}"
            kind = "special wire" if special else "wire"
            offenders.append(f"{kind} of {net.getName()} on {layers} at "
                             f"({box[0] / block.getDbUnitsPerMicron():.3f}, {box[1] / block.getDbUnitsPerMicron():.3f})")
    if wires == 0:
        cannot_run("the top has no wires or special wires")
    if offenders:
        miss_each(offenders, f"{len(offenders)} shapes below {SENSOR_ROUTING_FLOOR} over the sensor")
    else:
        passed(f"no wire or via below {SENSOR_ROUTING_FLOOR} over the sensor ({wires} shapes read)")
    if not any(net.getWire() is not None for net in block.getNets()):
        notes.append("the database has no signal routing yet, so only special wires were read")


# A supply pin counts as fed straight from the top grid when (1) it is on
# its net, (2) every one of its shapes carries special vias of that net
# on each step from the pin layer up to M9, over the shape, and (3) no
# special via of the net rises from a lower layer to the pin layer
# anywhere over the sensor. Straps of the net that merely cross the sensor
# on M7 join nothing there and are allowed.
def check_sensor_supply(block, sensor):
    micron = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    top_level = tech.findLayer(SENSOR_FEED_LAYERS[-1]).getRoutingLevel()
    body = box_of(sensor.getBBox())
    for name in SENSOR_SUPPLIES:
        term = sensor.findITerm(name)
        if term is None:
            cannot_run(f"the sensor has no {name} pin")
        net = term.getNet()
        if net is None or net.getName() != name:
            miss(f"sensor pin {name} is on {net.getName() if net else 'no net'}, not {name}")
            continue
        shapes = list(special_shapes(net))
        pins = []
        for mpin in term.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                pins.append((geometry.getTechLayer(), placed(sensor, geometry)))
        if not pins:
            cannot_run(f"the sensor's {name} pin has no shapes")

        for layer, pin in pins:
            level = layer.getRoutingLevel()
            where = f"{name} pin on {layer.getName()} at ({pin[0] / micron:.3f}, {pin[1] / micron:.3f})"
            if level > tech.findLayer(SENSOR_FEED_LAYERS[0]).getRoutingLevel():
                miss(f"{where} lies above {SENSOR_FEED_LAYERS[0]}")
                continue
            stack = []
            for step in range(level, top_level):
                cuts = [box for bottom, top, box in shapes
                        if bottom.getType() == "ROUTING" and bottom.getRoutingLevel() == step
                        and top.getRoutingLevel() == step + 1 and overlap(box, pin)]
                stack.append(len(cuts))
            if not stack or min(stack) == 0:
                miss(f"{where} has no via stack to {SENSOR_FEED_LAYERS[-1]} over it (via arrays a step {stack})")
            else:
                passed(f"{where} fed from {SENSOR_FEED_LAYERS[-1]} by via arrays over it, {stack} a step")

        lowest = min(layer.getRoutingLevel() for layer, _ in pins)
        risers = [(bottom, box) for bottom, top, box in shapes
                  if bottom.getName() != top.getName() and top.getRoutingLevel() == lowest
                  and bottom.getRoutingLevel() < lowest and overlap(box, body)]
        if risers:
            bottom, box = risers[0]
            miss(f"{len(risers)} special vias of {name} rise from {bottom.getName()} to its pin layer over the sensor, "
                 f"first at ({box[0] / micron:.3f}, {box[1] / micron:.3f})")
        else:
            passed(f"no special via of {name} rises to its pin layer over the sensor")


# ---------------------------------------------------------------- top
def check_top(block, slice_block):
    by_master = {}
    for inst in block.getInsts():
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)
    slices = by_master.get("mdc_slice", [])
    sensors = by_master.get("mdc_tsensor", [])
    if len(slices) != 4:
        cannot_run(f"{len(slices)} mdc_slice instances in the top, expected 4")
    if len(sensors) != 1:
        cannot_run(f"{len(sensors)} mdc_tsensor instances in the top, expected 1")

    check_outline(block)
    check_channels(block, slices)
    check_sensor_place(block, sensors[0])
    check_sensor_routing(block, sensors[0])
    check_sensor_supply(block, sensors[0])

    logic, slvt = vt_counts(block)
    check_slvt("mdc_top's own cells", logic, slvt)
    slice_logic, slice_slvt = vt_counts(slice_block)
    check_slvt(f"the whole design (top and {len(slices)} slices)",
               logic + len(slices) * slice_logic, slvt + len(slices) * slice_slvt)


# ---------------------------------------------------------------- main
if len(sys.argv) == 3 and sys.argv[1] == "slice":
    _, slice_block = load(sys.argv[2], "mdc_slice")
    check_slice(slice_block)
elif len(sys.argv) == 4 and sys.argv[1] == "top":
    _, top_block = load(sys.argv[2], "mdc_top")
    _, slice_block = load(sys.argv[3], "mdc_slice")
    check_top(top_block, slice_block)
else:
    cannot_run("usage: check_targets.py slice SLICE.odb | top TOP.odb SLICE.odb")

for note in notes:
    print(f"note  {note}")
print(f"check_targets {sys.argv[1]}: {len(misses)} misses")
finish(1 if misses else 0)
