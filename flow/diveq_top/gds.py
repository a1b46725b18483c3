# ============================================================================
# gds.py : stream of the routed top, merged with cell and macro layouts
# ============================================================================

# Run as: klayout -zz -rd tech=LYT -rd def_file=DEF -rd lefs="..." -rd gds="..." -rd out=GDS -r gds.py
import os
import pya

# The DEF is read with every LEF named in full, since the technology's own LEF paths count from
# the DEF's folder. Placed masters become empty cells that the drawn layouts fill.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)),
                                              options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell that two layouts both hold, such as a standard cell inside the slice, is taken once.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for file_name in gds.split():
    layout.read(file_name, merge)

# Library cells that nothing places would stand as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
layout.write(out)
print("gds: wrote %s, %d cells" % (out, layout.cells()))
if empty:
    print("gds: no drawn layout for " + " ".join(empty))
    raise SystemExit(1)
