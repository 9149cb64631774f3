# Stream a routed DEF to GDS with the kit's cell layouts: klayout -zz -r flow/gds_merge.py -rd ...
# Variables: def_file, gds_out, tech_file, lef_files and gds_files (space separated), allow_empty (regex)
import re
import sys

import pya

lef_files = lef_files.split()  # noqa: F821 (set by -rd)
gds_files = gds_files.split()  # noqa: F821
empty_pattern = re.compile(allow_empty)  # noqa: F821

technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
masters = {layout.cell(index).name for index in top.called_cells()} & macros

# Cell layouts replace the LEF abstracts of the same name
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, gds_options)

missing = sorted(name for name in masters if name not in drawn)
left_empty = [name for name in missing if empty_pattern.fullmatch(name)]
failed = [name for name in missing if not empty_pattern.fullmatch(name)]
for name in left_empty:
    cell = layout.cell(name)
    cell.clear()
    print(f"gds: {name} has no drawn layout and stays empty")
if failed:
    print(f"gds: no drawn layout for {', '.join(failed)}")
    sys.exit(1)

# Only the design's own tree goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_out)  # noqa: F821
print(f"gds: {top.name} written to {gds_out} with {len(masters)} cell types")
