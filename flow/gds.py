# GDS of a routed level (klayout -b -r, inputs given by -rd)

import os
import sys

import pya


def fail(message):
    print("gds: FAIL %s" % message)
    sys.exit(1)


settings = {name: globals().get(name) for name in ("design", "top", "lefs", "cells", "layer_map", "output")}
for name, value in settings.items():
    if not value:
        fail("-rd %s is not given" % name)
lefs = [os.path.abspath(path) for path in settings["lefs"].split()]
cell_files = [os.path.abspath(path) for path in settings["cells"].split()]
for path in [settings["design"], settings["layer_map"]] + lefs + cell_files:
    if not os.path.isfile(path):
        fail("input %s is missing" % path)
top_name = settings["top"]

# LEF paths are given whole, since a technology file's would count from the
# DEF's folder. Vias get the level's name, so that the top's and a partition's
# via cells never share a name.
config = pya.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(settings["layer_map"])
config.lef_files = lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.via_cellname_prefix = "%s_VIA_" % top_name
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.dbu = 0.001
layout.read(settings["design"], options)
top = layout.cell(top_name)
if top is None:
    fail("the DEF has no cell %s" % top_name)

# cells of the DEF that stand for a LEF macro, before their layouts come in
placed = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith(config.via_cellname_prefix):
        placed.add(name)

# The kit's cells and SRAMs, and a partition's own GDS, replace the LEF views.
drawn = set()
for path in cell_files:
    source = pya.Layout()
    source.read(path)
    drawn.update(cell.name for cell in source.each_cell())
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, merge)

missing = sorted(placed - drawn)
if missing:
    fail("%d cells have no layout: %s" % (len(missing), " ".join(missing[:10])))

# Only the design's own tree is written.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(settings["output"], save)
print("gds: %s with %d placed cell kinds, from %d layout files" % (settings["output"], len(placed), len(cell_files)))
