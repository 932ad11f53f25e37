#!/usr/bin/env python3
"""Draw a small picture of a merged GDS, with every hierarchy level shown.

The flow's own pictures draw a hardened partition as its abstract. This one reads the final GDS, in which the
partitions' layouts are merged, and draws all levels with the kit's layer colours, so that the partitions'
SRAMs, rows and wiring show. Reduce the result with ImageMagick for the repository.

usage: layout_picture.py LAYOUT.gds LAYER_PROPERTIES.lyp OUTPUT.png WIDTH HEIGHT
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip().splitlines()[-1])
        sys.exit(1)
    gds, lyp, output, width, height = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.save_image(output, int(width), int(height))
    print(f"layout picture: {gds} drawn into {output}")


if __name__ == "__main__":
    main()
