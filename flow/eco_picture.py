#!/usr/bin/env python3
"""Draws the ECO layout's placement with the cells that the ECO added marked: macros dark grey, cells of the release
light grey, new cells red, and where given, spare cells blue and cells of one name pattern green. Needs the klayout
module."""
import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def, placed_box, read_lef  # noqa: E402

SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="the ECO's cell list ('added NAME' lines)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", help="list of spare cells ('added NAME' lines)")
    parser.add_argument("--highlight", help="name pattern of new cells drawn green")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    def listed(path):
        return {line.split()[1].replace("\\", "") for line in Path(path).read_text().splitlines()
                if line.startswith("added ")}

    spares = listed(args.spares) if args.spares else set()
    added = listed(args.cells) | spares
    design = Def(args.def_path)
    die = [round(v * design.units) for v in design.die]

    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("eco")
    # the die first, so that the rest is drawn over it
    layers = {kind: layout.layer(index, 0)
              for index, kind in enumerate(("die", "macro", "cell", "new", "spare", "highlight"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    count = 0
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith(SKIPPED) or master not in lef or component["x"] is None:
            continue
        box = [round(v * design.units) for v in placed_box(component, lef[master])]
        plain = name.replace("\\", "")
        kind = "new" if plain in added else "macro" if lef[master].kind.startswith("BLOCK") else "cell"
        count += kind == "new"
        if plain in spares:
            kind = "spare"
        elif kind == "new" and args.highlight and fnmatch.fnmatchcase(plain, args.highlight):
            kind = "highlight"
        top.shapes(layers[kind]).insert(db.Box(*box))
    if count != len(added):
        sys.exit(f"eco_picture: {len(added) - count} added cells are not in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": 0xffffff, "macro": 0x606060, "cell": 0xc8c8c8, "new": 0xe00000, "spare": 0x0050e0,
               "highlight": 0x00a000}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colours[kind]
        properties.frame_color = 0x000000 if kind == "die" else colours[kind]
        properties.dither_pattern = 0
        properties.width = 2 if kind in ("new", "spare", "highlight") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {count} new cells marked in {args.out}" + (f", {len(spares)} of them spare" if spares else ""))


if __name__ == "__main__":
    main()
