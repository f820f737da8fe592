import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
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
    for layer in view.each_layer():
        layer.visible = layer.source_name in shown
    view.set_config("background-color", "#ffffff")

    bbox = view.cellview(0).layout().top_cell().bbox()
    height = max(200, int(args.width * bbox.height() / bbox.width()))
    view.zoom_fit()
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
