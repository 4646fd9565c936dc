import os

import pya

platform = os.environ["PLATFORM_DIR"]

view = pya.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# The supply straps cover the whole die, so only their outlines are drawn.
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    if properties.name.startswith("TopMetal"):
        properties.dither_pattern = 1
        view.set_layer_properties(entry, properties)
    entry.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, int(width), int(height))
print(f"wrote {png_path}")
