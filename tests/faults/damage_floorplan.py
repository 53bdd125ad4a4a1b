# ============================================================================
# damage_floorplan.py : deliberate test bug for check_floorplan.py
# ============================================================================
# Run as: openroad -python -no_init tests/faults/damage_floorplan.py IN.odb OUT.odb
# Writes a copy with one data macro turned MX, one port moved to the north
# edge and one flop's scan input cut, each of which check_floorplan must report.

import os
import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()

for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeram_256x128":
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MX")
        break

for terminal in block.getBTerms():
    if terminal.getName() == "lkp_valid":
        for pin in terminal.getBPins():
            pin.setPlacementStatus("PLACED")
            for box in pin.getBoxes():
                height = box.yMax() - box.yMin()
                odb.dbBox_destroy(box)
                top = block.getDieArea().yMax()
                layer = database.getTech().findLayer("M5")
                odb.dbBox_create(pin, layer, 10000, top - height, 10024, top)
        break

for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDF"):
        inst.findITerm("SI").disconnect()
        break

odb.write_db(database, sys.argv[2])
sys.stdout.flush()
os._exit(0)
