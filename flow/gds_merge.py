# Run in KLayout: klayout -zz -r flow/gds_merge.py -rd def_file=... -rd out_file=...
#   -rd tech_file=PLATFORM.lyt -rd lef_files="..." -rd gds_files="..." -rd allow_empty="fake*"
import fnmatch
import re
import sys

import pya


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


lef_list = lef_files.split()
gds_list = gds_files.split()
empty_patterns = allow_empty.split()

# LAYOUT FROM THE DEF
# The layer map and DEF options come from the platform's technology file. The LEF list is given
# with full paths, since the file's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
if len(layout.top_cells()) != 1:
    fail(f"expected one top cell in {def_file}")
top = layout.top_cell()

macro_names = set()
for path in lef_list:
    with open(path) as lef:
        macro_names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
used_macros = {cell.name for cell in layout.each_cell() if cell.name in macro_names}

# CELL LAYOUTS
# Each cell's drawn layout replaces the abstract that the LEF gave it
drawn = set()
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, merge_options)

# Cells without a drawn layout are allowed only where named, and are left empty
missing = []
for name in sorted(used_macros - drawn):
    if any(fnmatch.fnmatch(name, pattern) for pattern in empty_patterns):
        layout.cell(name).clear_shapes()
        print(f"gds_merge: {name} has no layout and is left empty")
    else:
        missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print(f"gds_merge: wrote {out_file} with top cell {top.name}, {len(used_macros)} cell masters, "
      f"{len(used_macros & drawn)} drawn")
