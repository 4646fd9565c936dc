import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split()
pattern = re.compile(os.environ["ECO_CELLS"])

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1

view = pya.LayoutView()
index = view.load_layout(def_path, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# ECO CELLS
# The cells that the ECO added, by name, are drawn as filled boxes on a layer of their own, and the view is
# the box around them.
marker = layout.layer(pya.LayerInfo(1000, 0, "eco_cells"))
area = pya.Box()
count = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None or not pattern.match(str(name).replace("\\", "")):
        continue
    box = instance.bbox()
    top.shapes(marker).insert(box)
    area += box
    count += 1
if count == 0:
    raise SystemExit(f"no instance matches {pattern.pattern}")

view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("background-color", "#ffffff")
# Only the cells' own layers are drawn under the marker, since the wiring of the band hides the cells.
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    properties.visible = properties.name.split(".")[0].split(" ")[0] in ("Activ", "GatPoly", "Metal1")
    view.set_layer_properties(entry, properties)
    entry.next()
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.max_hier()
margin = max(area.width(), area.height()) // 10
view.zoom_box(pya.DBox.from_ibox(area.enlarged(margin, margin)) * layout.dbu)
view.save_image(png_path, int(width), int(height))
print(f"wrote {png_path}: {count} cells of the ECO in a box of {area.width() * layout.dbu:.0f} x {area.height() * layout.dbu:.0f} um")
