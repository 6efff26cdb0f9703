import pya

# def_file, out_file, tech_file, lef_files, gds_files and abstract_cells come
# from the command line (-rd).
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL VIEWS
# Each standard cell's LEF view is replaced by its GDS. The SRAMs ship as
# abstracts only and keep their LEF shapes.
replaced = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# Every LEF macro in the layout needs its GDS, the SRAM abstracts aside.
macros = set()
for path in lef_files.split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
used = set(layout.cell(index).name for index in top.called_cells())
missing = sorted((used & macros) - replaced - set(abstract_cells.split()))
if missing:
    raise RuntimeError("no GDS for cells: " + " ".join(missing[:20]))

layout.write(out_file)
print("gds: %s, %d cell views replaced" % (out_file, len(replaced)))
