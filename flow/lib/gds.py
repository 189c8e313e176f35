# Merge a block's DEF with the layouts of its cells into one GDS (klayout -zz -r)
# Variables from -rd: design, def_file, out_file, lef_files and gds_files
# (space separated), tech_file (the platform's .lyt).

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Cells come from their GDS files by name. A cell that no file holds, such as
# the SRAM model, stays an empty cell and is checked by its LEF pins.
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files.split()

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"gds: {def_file} has no cell {design}")

# Pin shapes go to the drawn datatype as well, so that wires of the level
# above that end on a pin meet metal and not only the pin's marker.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# A hardened block's abstract has no FOREIGN line, so the reader leaves it
# empty. Its layout is copied in from the files by name.
for path in gds_files.split():
    source = db.Layout()
    source.read(path)
    for cell in list(layout.each_cell()):
        if cell.is_empty() and cell.cell_index() != top.cell_index() and source.has_cell(cell.name):
            cell.copy_tree(source.cell(cell.name))

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()]
print(f"gds: {layout.cells()} cells, empty: {', '.join(sorted(set(empty))) or 'none'}")

# No timestamps: the same DEF and cell layouts give the same GDS byte for byte,
# so that a sign-off run and the level above judge one stream.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
