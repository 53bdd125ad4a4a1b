# ============================================================================
# layout_picture.py : PNG picture of a placed or routed database
# ============================================================================
# Run as: openroad -python -no_init flow/common/layout_picture.py DB.odb OUT.png
#         [--width PIXELS] [--highlight NAMES.txt] [--congestion GRID.txt]

import argparse
import sys

import odb
import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--highlight", default="")
parser.add_argument("--congestion", default="")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
database = odb.read_db(database, arguments.odb_file)
if database is None or database.getChip() is None:
    sys.exit(f"layout_picture: cannot read {arguments.odb_file}")
block = database.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()

# ---------------------------------------------------------------- layers
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(block.getName())
style = [
    ("die",        "#000000", "#ffffff", 1),
    ("row",        "#f2f2f2", "#f2f2f2", 0),
    ("tap",        "#c8c8c8", "#c8c8c8", 0),
    ("logic",      "#5aa05a", "#5aa05a", 0),
    ("flop",       "#e07830", "#e07830", 0),
    ("clock",      "#2060d0", "#2060d0", 0),
    ("macro",      "#404080", "#b8b8e8", 0),
    ("blockage",   "#c00000", "#c00000", 1),
    ("congestion", "#ff00ff", "#ff00ff", 0),
    ("highlight",  "#ff0000", "#ff0000", 0),
    ("pin",        "#d00000", "#d00000", 0),
]
index = {}
for number, (name, _frame, _fill, _pattern) in enumerate(style):
    index[name] = layout.layer(number + 1, 0, name)


def add(kind, box):
    # Highlighted cells are drawn 1 um larger, or a path of small cells is lost at full width.
    grow = 1.0 if kind == "highlight" else 0.0
    top.shapes(index[kind]).insert(kdb.DBox(box.xMin() * scale - grow, box.yMin() * scale - grow,
                                             box.xMax() * scale + grow, box.yMax() * scale + grow))


# ---------------------------------------------------------------- shapes
add("die", block.getDieArea())

highlighted = set()
if arguments.highlight:
    with open(arguments.highlight) as names:
        highlighted = {line.strip() for line in names if line.strip()}

for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    master = instance.getMaster()
    name = master.getName()
    if instance.getName() in highlighted:
        kind = "highlight"
    elif master.isBlock():
        kind = "macro"
    elif name.startswith("TAPCELL") or master.isFiller() or name.startswith("DECAP"):
        kind = "tap"
    elif name.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        kind = "flop"
    elif any(term.isOutputSignal() and term.getNet() is not None and term.getNet().getSigType() == "CLOCK"
             for term in instance.getITerms()):
        kind = "clock"
    else:
        kind = "logic"
    add(kind, instance.getBBox())

for blockage in block.getBlockages():
    add("blockage", blockage.getBBox())
for obstruction in block.getObstructions():
    add("blockage", obstruction.getBBox())

for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            top.shapes(index["pin"]).insert(kdb.DBox(box.xMin() * scale - 0.4, box.yMin() * scale - 0.4,
                                                      box.xMax() * scale + 0.4, box.yMax() * scale + 0.4))

# Congestion grid: lines "x0 y0 x1 y1 usage_percent" in um, drawn where usage exceeds 90%.
if arguments.congestion:
    with open(arguments.congestion) as grid:
        for line in grid:
            fields = line.split()
            if len(fields) == 5 and float(fields[4]) > 90.0:
                top.shapes(index["congestion"]).insert(kdb.DBox(*[float(value) for value in fields[:4]]))

# ---------------------------------------------------------------- picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, (name, frame, fill, pattern) in enumerate(style):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

die = block.getDieArea()
height = max(1, int(arguments.width * die.dy() / die.dx()))
view.save_image(arguments.png, arguments.width, height)
print(f"layout_picture: {arguments.png} {arguments.width} x {height}")
