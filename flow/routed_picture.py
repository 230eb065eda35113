# Routed layout picture from the final GDS, drawn with the kit's layer colours
# Usage: python3 flow/routed_picture.py GDS PICTURE.png [WIDTH_PX]
# Shows the macro outlines and M3 to M7. M2 and the cell layers are left out,
# since at block scale they only cover the picture.
import os
import sys

import klayout.lay as lay

source, target = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# GDS layer numbers of M3 to M7 (drawing) and the outline layer of the macros
shown = {(30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (100, 0)}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()

# only the routing layers and the outline
visible = 0
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    visible += props.visible
    view.set_layer_properties(layer, props)
    layer.next()
if visible == 0:
    sys.exit(f"{source}: none of the layers {sorted(shown)} is in the layer properties")

box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(target, width, height)
print(f"{target}: {width} x {height} px, {box.width():.1f} x {box.height():.1f} um")
