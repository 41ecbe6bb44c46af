# ============================================================================
# image.py
# Picture of a placed DEF with KLayout
# ============================================================================

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
congestion_file = sys.argv[3] if len(sys.argv) > 3 else None
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
config.produce_cell_outlines = True
config.produce_blockages = True
config.produce_obstructions = True

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Redraw as plain boxes
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
layers = {
    "die": (picture.layer(1, 0), "#000000"),
    "cell": (picture.layer(2, 0), "#5a8fd0"),
    "tap": (picture.layer(3, 0), "#c8c8c8"),
    "macro": (picture.layer(4, 0), "#d08a2a"),
    "band": (picture.layer(5, 0), "#c03030"),
    "overflow": (picture.layer(6, 0), "#000000"),
}
# KLayout reads the fakeram abstracts as empty cells, so their outlines come
# from the SIZE statements of their LEFs.
macro_sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "fakeram*.lef")):
    with open(lef) as handle:
        text = handle.read()
    name = os.path.basename(lef)[:-4]
    size = text.split(" SIZE ")[1].split(";")[0].split()
    macro_sizes[name] = db.Box(0, 0, round(float(size[0]) / source.dbu), round(float(size[2]) / source.dbu))

canvas.shapes(layers["die"][0]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name in macro_sizes:
        canvas.shapes(layers["macro"][0]).insert(macro_sizes[name].transformed(instance.trans))
        continue
    kind = "tap" if name.startswith("TAPCELL") else "cell"
    canvas.shapes(layers[kind][0]).insert(instance.bbox())
for index in source.layer_indexes():
    if str(source.get_info(index)).startswith("M7.BLK"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["band"][0]).insert(shape.bbox())

# Global-route overflows, drawn 4 um wide so that one gcell shows
if congestion_file:
    marker = round(2.0 / picture.dbu)
    with open(congestion_file) as handle:
        for line in handle:
            if "bbox" not in line:
                continue
            numbers = re.findall(r"[0-9]+\.[0-9]+", line)
            x1, y1, x2, y2 = (round(float(value) / picture.dbu) for value in numbers[:4])
            box = db.Box(x1, y1, x2, y2).enlarged(marker, marker)
            canvas.shapes(layers["overflow"][0]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.show_layout(picture, False)
view.clear_layers()
for kind, (index, color) in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{picture.get_info(index).layer}/0@{cellview + 1}"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = {"die": 1, "band": 5}.get(kind, 0)
    props.transparent = kind == "band"
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 800)
