# GDS of a routed level: its DEF read with the platform's layer map, then every cell's layout merged in
# klayout -zz -rd tech=LYT -rd def_file=DEF -rd lefs='TECH.lef ...' -rd layouts='CELLS.gds ...'
#         -rd allow_empty=REGEXP -rd out=GDS -r flow/gds.py
import re
import sys

import pya


def fail(message):
    print("gds: " + message, file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The LEF paths are given whole, because the technology's own are relative and would lose the vias.
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()

# masters of the DEF's components; its vias become cells too, drawn from the LEF
placed = set()
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            placed.add(line.split()[2])

# Cells of the same name are replaced by their layout; the libraries' other cells are dropped again.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# Every placed cell needs its layout, except those that the platform ships without one.
missing = sorted(name for name in placed - drawn if not re.fullmatch(allow_empty, name))
if missing:
    fail("no layout for " + ", ".join(missing))
# A cell that the kit ships without a layout stays empty, as in the kit: its LEF pins would otherwise
# stand in the GDS, and some lie closer to the macro's own supply bars than the M4 spacing rule allows.
empty = sorted(name for name in placed - drawn)
for name in empty:
    layout.cell(name).clear()
if empty:
    print("gds: left empty, as the kit has no layout for them: " + ", ".join(empty))

# no timestamp, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: wrote {out}, top cell {design.name}, {len(placed)} cell types")
