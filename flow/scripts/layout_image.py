import os

import pya

platform = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split()

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("background-color", "#ffffff")

# The supply straps cover the whole quarter, so only their outlines are drawn.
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
