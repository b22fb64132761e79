#!/usr/bin/env python3
# ============================================================================
# layout_png.py  Small PNG picture of a placed layout
# ============================================================================

import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

# Layers drawn, bottom to top, with fill colour and dither pattern
STYLE = [
    ("OUTLINE", 0x9a9a9a, 1),
    ("M4.OBS", 0x3f6fb0, 0),
    ("M4.PIN", 0xd08020, 0),
    ("M5.PIN", 0xd08020, 0),
]
ROUTING_STYLE = [
    ("M6", 0x70a0d0, 2),
    ("M7", 0xa070c0, 2),
]
POWER_STYLE = [
    ("M8", 0xc04040, 3),
    ("M9", 0x40a040, 3),
]


def lef_files(platform):
    lef = os.path.join(platform, "lef")
    files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    for vt in ("R", "L", "SL"):
        files.append(os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in ("fakeram_256x64", "fakeram7_64x28", "fakeram7_64x256"):
        files.append(os.path.join(lef, f"{macro}.lef"))
    return files


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF as a small PNG")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--power", action="store_true", help="draw the M8 and M9 mesh")
    parser.add_argument("--routing", action="store_true", help="draw the M6 and M7 signal wires")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files(platform)
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = args.routing
    config.produce_special_routing = True

    view = klay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(0).layout()
    style = STYLE + (ROUTING_STYLE if args.routing else []) + (POWER_STYLE if args.power else [])
    for info in layout.layer_infos():
        name = info.name if info.name else f"{info.layer}/{info.datatype}"
        for layer, colour, dither in style:
            if name == layer:
                props = klay.LayerPropertiesNode()
                props.source = f"{info.layer}/{info.datatype}@1"
                props.fill_color = colour
                props.frame_color = colour
                props.dither_pattern = dither
                view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()

    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png_file, args.width, height)
    if not os.path.exists(args.png_file):
        sys.exit(f"{args.png_file} was not written")


if __name__ == "__main__":
    main()
