# Picture of the ECO'd layout with the cells that the patch added marked.
# Run as: klayout -zz -r flow/eco_picture.py -rd def_file=... -rd lefs=...
#         -rd top=... -rd added=PATCH_REPORT -rd out=...
import sys

import pya

# The reader keeps net and instance names under one property key.
NAME = 1
# Added cells are drawn this much larger on every side (dbu), so that a
# single cell shows on a die of 2800 um.
MARK = 8000

# Names are compared without the escapes of their brackets, which the
# database keeps and the reader may drop.
names = set()
with open(added) as report:
    section = None
    for line in report:
        if not line.startswith(" "):
            section = line.strip()
        elif section == "added":
            names.add(line.split()[0].replace("\\", ""))
if not names:
    print(f"picture: {added} lists no added cells", file=sys.stderr)
    sys.exit(1)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_inst_names = True
lefdef.inst_property_name = NAME

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"picture: no cell {top} in {def_file}", file=sys.stderr)
    sys.exit(1)

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top)
outline = picture.layer(1, 0)
cells = picture.layer(2, 0)
srams = picture.layer(3, 0)
marked = picture.layer(4, 0)
canvas.shapes(outline).insert(top_cell.bbox())

found = 0
for instance in top_cell.each_inst():
    cell = instance.cell
    if cell.name.startswith("sg13g2_fill") or not cell.name.startswith(("sg13g2_", "RM_IHPSG13")):
        continue
    box = instance.bbox()
    properties = dict(layout.properties(instance.prop_id)) if instance.prop_id else {}
    if str(properties.get(NAME)).replace("\\", "") in names:
        canvas.shapes(marked).insert(box.enlarged(MARK, MARK))
        found += 1
    elif cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(srams).insert(box)
    else:
        canvas.shapes(cells).insert(box)
if found != len(names):
    print(f"picture: {len(names) - found} of the {len(names)} added cells are not in {def_file}", file=sys.stderr)
    sys.exit(1)

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
for layer_index, fill, frame, dither in [
    (cells, 0x505050, 0x505050, 0),
    (srams, 0x2050c0, 0x6080ff, 5),
    (marked, 0xff20ff, 0xffff00, 0),
    (outline, 0x000000, 0xc0c0c0, 1),
]:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 2 if layer_index == marked else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1400, 700)
print(f"picture: {out}, {found} added cells marked")
