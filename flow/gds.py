import klayout.db as db

# SETTINGS
# Given by the make target as -rd NAME=VALUE; the lists are separated by spaces.
tech_file = globals()["tech"]
def_file = globals()["def_file"]
gds_out = globals()["out"]
lef_files = globals()["lefs"].split()
cell_gds = globals()["cell_gds"].split()
top_name = globals()["top"]

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology's own LEF list counts from the DEF's folder, so the LEFs are named here with full paths.
# Cells keep only their names from the LEF, and their layouts come from the cell libraries below.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# Each cell library fills the empty cells of the same name. Cells that no library holds stay empty, and
# only the SRAM models are allowed to.
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, library_options)

top = layout.cell(top_name)
used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise RuntimeError(f"no layout for {len(unexpected)} cells, first {unexpected[0]}")

# Cells of the libraries that the design does not place are dropped.
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used and cell.cell_index() != top.cell_index()]
layout.delete_cells(unused)

# PINS AS METAL
# The DEF reader puts the block's pin shapes on the pin datatype alone. They are copied onto the drawn
# datatype too, so that the wires that end on them reach metal.
pin_datatype = config.pins_datatype
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, config.routing_datatype)
    top.shapes(target).insert(top.shapes(source))

# Without time stamps, equal layouts give equal files.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"wrote {gds_out}: {len(used)} cells, {len(empty)} without layout ({', '.join(empty)})")
