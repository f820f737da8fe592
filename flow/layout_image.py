import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--wires", action="store_true", help="show the routing layers M2 to M7 too")
    parser.add_argument("--layers", help="routing layers to show, e.g. M6,M7; at a top's scale M2 to M7 fill the picture")
    parser.add_argument("--no-outline", action="store_true", help="leave the cell outlines out, which fill a top's core")
    parser.add_argument("--markers", help="a router or congestion report, whose boxes are drawn in red")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = args.lef
    # only the LEFs named here, since the results folder holds two views of the slice
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()

    shown = {"OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN"}
    if args.wires:
        shown |= {f"M{n}" for n in range(2, 8)}
    if args.layers:
        shown |= set(args.layers.split(","))
    if args.no_outline:
        shown.discard("OUTLINE")
    for layer in view.each_layer():
        layer.visible = layer.source_name in shown

    # Each "bbox = (x0, y0) - (x1, y1)" line of the report is one box, in um.
    if args.markers:
        layout = view.cellview(0).layout()
        marker_layer = layout.layer(db.LayerInfo(10000, 0, "MARKERS"))
        top = layout.top_cell()
        number = r"(-?[0-9.]+)"
        box_line = re.compile(rf"bbox = \({number}, {number}\) - \({number}, {number}\)")
        boxes = 0
        with open(args.markers) as report:
            for line in report:
                found = box_line.search(line)
                if found:
                    x0, y0, x1, y1 = (float(value) for value in found.groups())
                    top.shapes(marker_layer).insert(db.DBox(x0, y0, x1, y1))
                    boxes += 1
        properties = lay.LayerPropertiesNode()
        properties.source = "MARKERS 10000/0"
        properties.fill_color = 0xFF0000
        properties.frame_color = 0xFF0000
        properties.dither_pattern = 0
        properties.width = 3
        view.insert_layer(view.end_layers(), properties)
        print(f"{boxes} boxes from {args.markers}")
    view.set_config("background-color", "#ffffff")

    bbox = view.cellview(0).layout().top_cell().bbox()
    height = max(200, int(args.width * bbox.height() / bbox.width()))
    view.zoom_fit()
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
