# Picture of the placed cells, the SRAMs, the channels and the clock trunk,
# with the flops coloured by the zone of their unit.
# Run as: klayout -zz -r flow/picture.py -rd def_file=... -rd lefs=...
#         -rd top=... -rd out=...
import re
import sys

import pya

TRUNK = re.compile(r"^clock_(root|trunk|pad)")
ZONES = {
    "u_input_stage": "west", "u_cordic_vector": "west",
    "u_pilot_estimator": "west", "u_loop_filters": "west",
    "u_reg_file": "south", "u_reg_port": "south", "u_sequencer": "south",
    "u_correlator": "east", "u_rotator": "east",
}
# The reader keeps net and instance names under one property key.
NAME = 1

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_net_names = True
lefdef.net_property_name = NAME
lefdef.produce_inst_names = True
lefdef.inst_property_name = NAME

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"picture: no cell {top} in {def_file}", file=sys.stderr)
    sys.exit(1)

# The picture is drawn flat in a layout of its own: trunk wires, trunk
# buffers, logic cells (fill left out), SRAMs and placement blockages.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top)
trunk_wires = picture.layer(1, 0)
trunk_cells = picture.layer(2, 0)
cells = picture.layer(3, 0)
srams = picture.layer(4, 0)
blockages = picture.layer(5, 0)
canvas.shapes(picture.layer(6, 0)).insert(top_cell.bbox())
zone_layers = {zone: picture.layer(10 + index, 0) for index, zone in enumerate(("west", "south", "east"))}

blockage = layout.find_layer(pya.LayerInfo("PLACEMENT_BLK"))
for layer_index in layout.layer_indexes():
    for shape in top_cell.shapes(layer_index).each():
        if layer_index == blockage:
            canvas.shapes(blockages).insert(shape.bbox())
            continue
        net = shape.property(NAME)
        if net is not None and TRUNK.match(str(net)):
            canvas.shapes(trunk_wires).insert(shape.bbox())

for instance in top_cell.each_inst():
    cell = instance.cell
    if cell.name.startswith("sg13g2_fill") or not cell.name.startswith(("sg13g2_", "RM_IHPSG13")):
        continue
    box = instance.bbox()
    names = dict(layout.properties(instance.prop_id)) if instance.prop_id else {}
    name = names.get(NAME)
    if name is not None and TRUNK.match(str(name)):
        canvas.shapes(trunk_cells).insert(box.enlarged(4000, 4000))
    elif cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(srams).insert(box)
    elif name is not None and str(name).split(".")[0] in ZONES and "capture" not in str(name):
        canvas.shapes(zone_layers[ZONES[str(name).split(".")[0]]]).insert(box)
    else:
        canvas.shapes(cells).insert(box)

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier_levels = 1
view.clear_layers()
styles = [
    (blockages, 0x182838, 0x304860, 9),
    (cells, 0x606060, 0x606060, 0),
    (zone_layers["west"], 0x30a0ff, 0x30a0ff, 0),
    (zone_layers["south"], 0xff8030, 0xff8030, 0),
    (zone_layers["east"], 0x50e050, 0x50e050, 0),
    (srams, 0x2050c0, 0x6080ff, 5),
    (trunk_wires, 0xff3020, 0xff3020, 0),
    (trunk_cells, 0xffd000, 0xffd000, 0),
    (picture.layer(6, 0), 0x000000, 0xc0c0c0, 1),
]
for layer_index, fill, frame, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 3 if layer_index == trunk_wires else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1000, 500)
print(f"picture: {out}")
