import klayout.db as db
import klayout.lay as lay

# shapes and png_file come from klayout -rd
COLOURS = {
    "outline": 0x808080, "partition": 0x505a6e, "sram": 0x2b4c8c, "tap": 0x404040,
    "pin": 0xffffff, "label": 0xffffff, "top": 0xa0a0a0,
    "u_xbar": 0xe0a030, "u_decim": 0x40b040, "u_seq": 0xd04040, "u_regfile": 0xc060c0,
    "u_cmd_pipe": 0xff8080, "u_output": 0x40c0c0, "u_input": 0x80d080,
    "u_in_fifo": 0x60a0ff, "u_out_fifo": 0x60e0ff, "u_regs": 0xe0e060,
    "marker": 0xff2020,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sde")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(values):
    x0, y0, x1, y1 = (float(v) for v in values)
    return db.DBox(x0, y0, x1, y1)


with open(shapes) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind == "outline":
            points = [db.DPoint(float(x), float(y)) for x, y in zip(fields[1::2], fields[2::2])]
            top.shapes(layer("outline")).insert(db.DPolygon(points))
        elif kind in ("partition", "sram"):
            top.shapes(layer(kind)).insert(box(fields[2:6]))
            if kind == "partition" or "bank" in fields[1]:
                label = fields[1] if kind == "partition" else fields[1].split(".")[-2].replace("u_bank", "b")
                rect = box(fields[2:6])
                text = db.DText(label, db.DTrans(rect.center()))
                text.size = 8.0 if kind == "partition" else 3.0
                top.shapes(layer("label")).insert(text)
        elif kind == "pin":
            top.shapes(layer("pin")).insert(box(fields[2:6]))
        elif kind == "tap":
            top.shapes(layer("tap")).insert(box(fields[2:6]))
        else:
            unit = fields[1] if fields[1] in COLOURS else "top"
            top.shapes(layer(unit)).insert(box(fields[2:6]))

# ROUTER MARKERS
# A detailed-route report, when given, marks each violation with a square
# of 1 um so that single markers stay visible at full view.
if globals().get("markers"):
    with open(markers) as handle:
        for line in handle:
            if "bbox = (" in line:
                values = line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
                x0, y0, x1, y1 = (float(v) for v in values[2:6])
                centre = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
                top.shapes(layer("marker")).insert(db.DBox(centre.x - 0.5, centre.y - 0.5, centre.x + 0.5, centre.y + 0.5))

# VIEW
# The view takes its layout from a file, so the picture is drawn from a
# temporary OASIS copy next to the image.
layout_file = png_file.rsplit(".", 1)[0] + ".oas"
layout.write(layout_file)
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, True)
view.clear_layers()
for name, number in layers.items():
    info = layout.get_info(number)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.name = name
    props.fill_color = COLOURS.get(name, 0xa0a0a0)
    props.frame_color = COLOURS.get(name, 0xa0a0a0)
    props.dither_pattern = {"outline": 1, "partition": 5, "sram": 0}.get(name, 0)
    props.width = 2 if name == "outline" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
if globals().get("window"):
    view.zoom_box(box(window.split()))
view.save_image(png_file, 1600, 1050)
