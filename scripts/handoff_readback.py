import pya

# gds, lef, tech_lef, top, macros, obstructed and report come from the command line (-rd).
lines = []
faults = []

# GDS
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    faults.append("GDS top cells %s, expected %s" % (tops, top))
top_cell = layout.cell(top)
instances = {}
if top_cell is not None:
    for instance in top_cell.each_inst():
        name = instance.cell.name
        if name in macros.split():
            instances[name] = instances.get(name, 0) + 1
    box = top_cell.dbbox()
    lines.append("GDS %s: top %s, %d cells, %d layers, bounding box %.3f x %.3f um"
                 % (gds, top, layout.cells(), len(layout.layer_indexes()), box.width(), box.height()))
    lines.append("  macro instances: %s" % ", ".join("%s %d" % item for item in sorted(instances.items())))
for name in macros.split():
    if not instances.get(name):
        faults.append("GDS has no instance of %s" % name)

# LEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech_lef]
abstract = pya.Layout()
abstract.read(lef, options)
cell = abstract.cell(top)
if cell is None:
    faults.append("LEF has no macro %s" % top)
else:
    outline = cell.dbbox()
    lines.append("LEF %s: macro %s, %.3f x %.3f um" % (lef, top, outline.width(), outline.height()))
    regions = {}
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        regions[info.name] = pya.Region(cell.begin_shapes_rec(index))
    pins = {}
    for name, region in regions.items():
        if name.endswith(".PIN"):
            pins[name[:-4]] = region.count()
    lines.append("  pin shapes by layer: %s" % ", ".join("%s %d" % item for item in sorted(pins.items())))
    die = pya.Region(cell.bbox())
    for layer in obstructed.split():
        cover = regions.get(layer + ".OBS", pya.Region())
        pin = regions.get(layer + ".PIN", pya.Region())
        if cover.is_empty():
            faults.append("LEF obstructs nothing on %s" % layer)
            continue
        if not (cover & pin).is_empty():
            faults.append("LEF obstruction on %s overlaps its pins" % layer)
        open_area = (die - cover).area() * abstract.dbu * abstract.dbu
        lines.append("  %s obstructed but for %.3f um2 of pin windows" % (layer, open_area))

for fault in faults:
    lines.append("  FAIL: " + fault)
lines.append("KLAYOUT READBACK %s" % ("FAILED" if faults else "PASSED"))
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
if faults:
    raise RuntimeError("read-back found %d faults" % len(faults))
