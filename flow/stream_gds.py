# GDS from the final DEF, with the kit's cell and SRAM layouts
# Run as: klayout -zz -r flow/stream_gds.py -rd lyt=... -rd def_file=... -rd lefs="..." -rd gds_files="..." -rd top=... -rd out=...
import os
import sys

import pya

names = ("lyt", "def_file", "lefs", "gds_files", "top", "out")
settings = {name: globals().get(name) for name in names}
missing = [name for name, value in settings.items() if not value]
if missing:
    sys.exit("stream_gds: missing " + ", ".join(missing))

# The kit's .lyt names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning. Every LEF is given
# here by absolute path instead.
lefs = [os.path.abspath(path) for path in settings["lefs"].split()]
for path in lefs + settings["gds_files"].split() + [settings["def_file"]]:
    if not os.path.isfile(path):
        sys.exit("stream_gds: no file " + path)

technology = pya.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(settings["top"])
if top is None:
    sys.exit("stream_gds: no cell " + settings["top"] + " in the DEF")

# Cell views from the LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in settings["gds_files"].split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(settings["top"]).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != settings["top"]]
orphans = [cell.name for cell in result.each_cell() if cell.name != settings["top"] and cell.parent_cells() == 0]
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print("stream_gds: %d cells, %d via cells" % (result.cells(), vias))
if empty:
    sys.exit("stream_gds: cells without layout: " + " ".join(sorted(empty)[:20]))
if orphans:
    sys.exit("stream_gds: orphan cells: " + " ".join(sorted(orphans)[:20]))
if vias == 0:
    sys.exit("stream_gds: no via cells, so the LEF vias were not found")

result.write(settings["out"])
print("stream_gds: wrote " + settings["out"])
