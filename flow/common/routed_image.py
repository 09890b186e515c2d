"""Picture of a routed ASAP7 block from its DEF: outlines, macros and the signal wiring by layer.

Usage: routed_image.py DEF PNG TOP_LAYER [MACRO_LEF...]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_COLOURS = {"M2": 0xc8b400, "M3": 0xe08030, "M4": 0xd04060, "M5": 0x8050c0, "M6": 0x3080d0, "M7": 0x20a0a0}


def main():
    def_path, png_path, top_layer = sys.argv[1], sys.argv[2], sys.argv[3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs += sys.argv[4:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = False
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_routing_blockages = False
    config.produce_obstructions = True
    config.produce_via_geometry = False
    config.produce_special_routing = False

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")

    # Wires by layer up to the block's top layer, and the macro bodies
    layers_shown = list(WIRE_COLOURS)[: list(WIRE_COLOURS).index(top_layer) + 1]
    styles = {"M4.OBS": (0x4060d0, 2)}
    for layer in layers_shown:
        styles[layer] = (WIRE_COLOURS[layer], 0)
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        name = (node.source_name or node.name or "").split(" ")[0]
        style = styles.get(name)
        node.visible = style is not None
        if style:
            node.fill_color = node.frame_color = style[0]
            node.dither_pattern = style[1]
        view.set_layer_properties(layers, node)
        layers.next()

    view.zoom_fit()
    view.save_image(png_path, 1600, 1200)


if __name__ == "__main__":
    main()
