# ============================================================================
# damage_targets.py : deliberate layout faults for check_targets.py
# ============================================================================
# Run as: openroad -python -no_init tests/faults/damage_targets.py FAULT IN.odb OUT.odb

import os
import sys

import odb

FAULTS = ("utilization", "slvt", "outline", "channel", "sensor_centre", "sensor_halo",
          "sensor_routing", "sensor_supply")


def finish(code, text=""):
    if text:
        print(f"damage_targets: {text}")
    sys.stdout.flush()
    os._exit(code)


if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    finish(2, "usage: damage_targets.py FAULT IN.odb OUT.odb, FAULT one of " + ", ".join(FAULTS))
fault, source, target = sys.argv[1:]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * micron))


def instance_of(master_name):
    for inst in block.getInsts():
        if inst.getMaster().getName() == master_name:
            return inst
    finish(2, f"no {master_name} in {source}")


def master_named(name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master is not None:
            return master
    return None


# ---------------------------------------------------------------- slice
# The core loses a tenth of its height, which lifts utilization by about
# six points.
if fault == "utilization":
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - core.dy() // 10))

# Half the logic cells that have an SLVT twin take it.
if fault == "slvt":
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        if index % 2 or not name.endswith(("_R", "_L")) or inst.getMaster().isFiller():
            continue
        twin = master_named(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped == 0:
        finish(2, "no cell has an SLVT twin in this database")
    print(f"damage_targets: {swapped} cells swapped to SLVT")

# ---------------------------------------------------------------- top
# The die grows 30 um north and south, keeping its centre: 432 x 300 um.
if fault == "outline":
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin() - um(30), die.xMax(), die.yMax() + um(30)))

# The north-east slice moves 4 um east, opening its channel to 16 um.
if fault == "channel":
    inst = block.findInst("u_slice1")
    if inst is None:
        finish(2, "no u_slice1")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + um(4), y)

if fault == "sensor_centre":
    inst = instance_of("mdc_tsensor")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + um(21), y)

# A tap cell stands 2 um south of the sensor, inside its halo.
if fault == "sensor_halo":
    sensor = instance_of("mdc_tsensor").getBBox()
    tap = master_named("TAPCELL_ASAP7_75t_R")
    if tap is None:
        finish(2, "no tap master")
    inst = odb.dbInst_create(block, tap, "damage_halo_tap")
    inst.setLocation(sensor.xMin() + um(4.0), sensor.yMin() - um(2.0) - tap.getHeight())
    inst.setPlacementStatus("PLACED")

# A new net gets an M4 wire across the sensor, and VDD an M6 strap.
if fault == "sensor_routing":
    sensor = instance_of("mdc_tsensor").getBBox()
    y = (sensor.yMin() + sensor.yMax()) // 2
    net = odb.dbNet_create(block, "damage_sensor_net")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M4"), "ROUTED")
    encoder.addPoint(sensor.xMin() - um(2), y)
    encoder.addPoint(sensor.xMax() + um(2), y)
    encoder.end()
    print(f"damage_targets: M4 wire of {net.getName()} across the sensor")

    special = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(special, tech.findLayer("M6"), sensor.xMin() - um(2), y + um(2),
                      sensor.xMax() + um(2), y + um(2.288), "STRIPE")

# The V8 arrays over the sensor's first VDD bar are removed, and an M7 to
# M8 array of VSS rises into the sensor's area.
if fault == "sensor_supply":
    sensor = instance_of("mdc_tsensor")
    body = sensor.getBBox()
    bar = None
    for mpin in sensor.getMaster().findMTerm("VDD").getMPins():
        for shape in mpin.getGeometry():
            if bar is None or shape.yMin() < bar[1]:
                bar = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    if sensor.getOrient() != "R0":
        finish(2, "the damage expects the sensor in R0")
    bar = (body.xMin() + bar[0], body.yMin() + bar[1], body.xMin() + bar[2], body.yMin() + bar[3])
    removed = 0
    for special in block.findNet("VDD").getSWires():
        for item in list(special.getWires()):
            if not item.isVia() or item.xMax() <= bar[0] or item.xMin() >= bar[2] \
                    or item.yMax() <= bar[1] or item.yMin() >= bar[3]:
                continue
            odb.dbSBox_destroy(item)
            removed += 1
    if removed == 0:
        finish(2, "no VDD via over the sensor's first VDD bar")

    riser = None
    for via in block.getVias():
        if via.getBottomLayer().getName() == "M7" and via.getTopLayer().getName() == "M8":
            riser = via
            break
    if riser is None:
        finish(2, "no M7 to M8 via in the database")
    special = odb.dbSWire_create(block.findNet("VSS"), "ROUTED")
    odb.dbSBox_create(special, riser, (body.xMin() + body.xMax()) // 2, (body.yMin() + body.yMax()) // 2, "STRIPE")
    print(f"damage_targets: {removed} VDD via arrays removed, one {riser.getName()} of VSS added")

odb.write_db(database, target)
finish(0)
