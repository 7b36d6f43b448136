import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS, or DEF read with the platform's LEFs")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a hardened block's abstract")
parser.add_argument("--layers", default="", help="comma-separated layer names to show, for DEF")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# layout
options = db.LoadLayoutOptions()
if args.layout.endswith(".def"):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
index = view.load_layout(args.layout, options, True)
view.max_hier()
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
view.zoom_fit()

# keep the picture readable: only the named layers, when given
if args.layers:
    keep = set(args.layers.split(","))
    for layer in view.each_layer():
        info = view.cellview(index).layout().get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
        layer.visible = info is not None and info.name in keep

box = view.cellview(index).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
