import os

import klayout.db as db
import klayout.lay as lay

# def_file and png_file come from klayout -rd
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef")
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell outlines, macros and the M4 pins. The supply straps and reserved
# tracks would cover everything else.
colours = {"OUTLINE": 0x4060a0, "M4": 0xc0a000}
layout = view.active_cellview().layout()
view.clear_layers()
for info in layout.layer_infos():
    name = info.name or ""
    key = next((k for k in colours if name.startswith(k)), None)
    if key is None:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{name}@1"
    props.fill_color = colours[key]
    props.frame_color = colours[key]
    props.dither_pattern = 1 if key == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_file, 1400, 1600)
