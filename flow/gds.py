# Layout stream

import os

import klayout.db as db

# Read the arguments
def_path = os.path.abspath(globals()["def"])
out_path = os.path.abspath(globals()["gds"])
lef_paths = [os.path.abspath(path) for path in globals()["lefs"].split()]
cell_gds_paths = [os.path.abspath(path) for path in globals()["cell_gds"].split()]
technology_path = os.path.abspath(globals()["technology"])

# Load the technology
# The DEF reader gets the LEF views that the layout was made with, by absolute paths. The technology's own
# LEF paths count from the DEF's folder, and a DEF read from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(technology_path)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(os.path.dirname(technology_path), lefdef.map_file)
lefdef.macro_layout_files = cell_gds_paths
print(f"gds: reading {def_path} with {len(lef_paths)} LEF files and {len(cell_gds_paths)} cell libraries")

# Read the routed layout
# Cells and SRAMs take their drawn layouts from the GDS files in place of the LEF abstracts.
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != "ondes_plx":
    raise RuntimeError(f"gds: top cell is {top.name}, not ondes_plx")

# Check the masters
# The SRAMs share the names of their inner cells, which the merge keeps apart with a $1 suffix.
drawn = set()
for path in cell_gds_paths:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.top_cells())
masters = {layout.cell(index).name for index in top.each_child_cell()}
masters = {name for name in masters if name.startswith(("sg13g2_", "RM_IHPSG13_"))}
missing = sorted(masters - drawn)
if missing:
    raise RuntimeError(f"gds: no drawn layout for {', '.join(missing)}")
print(f"gds: {len(masters)} masters, all drawn")

# Write the stream
os.makedirs(os.path.dirname(out_path), exist_ok=True)
layout.write(out_path)
print(f"gds: wrote {out_path}, {os.path.getsize(out_path) / 1e6:.1f} MB")
