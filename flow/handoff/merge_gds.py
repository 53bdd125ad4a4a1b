#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : top GDS with the sensor abstract merged
# ============================================================================
import sys

import klayout.db as db

if len(sys.argv) != 5:
    print("usage: merge_gds.py TOP.gds SENSOR.lef KLAYOUT.lyt OUT.gds", file=sys.stderr)
    sys.exit(2)
top_gds, sensor_lef, technology_file, out_gds = sys.argv[1:]

# ---------------------------------------------------------------- sensor abstract
# The kit's LEF layer map puts the outline on 235/0 and pins and labels on
# each metal's pin and label datatypes. Its technology LEF path is relative
# to the flow's folder and is not needed for one macro, so it is dropped.
with open(technology_file) as handle:
    technology = db.Technology.technology_from_xml(handle.read())
options = technology.load_layout_options
options.lefdef_config.lef_files = []
abstract = db.Layout()
abstract.read(sensor_lef, options)
sensor_abstract = abstract.cell("mdc_tsensor")
if sensor_abstract is None or sensor_abstract.is_empty():
    print(f"merge_gds: {sensor_lef} gives no mdc_tsensor shapes", file=sys.stderr)
    sys.exit(1)

# ---------------------------------------------------------------- merge
layout = db.Layout()
layout.read(top_gds)
sensor = layout.cell("mdc_tsensor")
if sensor is None:
    print(f"merge_gds: {top_gds} has no mdc_tsensor cell", file=sys.stderr)
    sys.exit(1)

# A sensor cell that already holds a layout is kept as it is.
if sensor.is_empty():
    sensor.copy_shapes(sensor_abstract)
    print(f"merge_gds: mdc_tsensor abstract from {sensor_lef}, {sensor.bbox()}")
else:
    print(f"merge_gds: mdc_tsensor already holds a layout, kept")
layout.write(out_gds)
