"""Picture of a placed ASAP7 block from its DEF.

Usage: layout_image.py DEF PNG [MACRO_LEF...]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs += sys.argv[3:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_routing_blockages = False
    config.produce_obstructions = True
    config.produce_via_geometry = False

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")

    # Cell and macro outlines grey, macro bodies (M4 obstruction) blue, signal
    # pins red, power pins (M6) green; the rest is hidden
    styles = {"OUTLINE": (0x808080, 1), "M4.OBS": (0x4060d0, 2), "M4.PIN": (0xe02020, 0),
              "M5.PIN": (0xe02020, 0), "M6.PIN": (0x20a040, 1)}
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
