#!/usr/bin/env python3
"""Draws a metal-only ECO's placement: spare cells blue, the spares that the ECO connects red, cells of one name
pattern green and the wiring of the rerouted nets orange on top. Needs the klayout module."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Def, placed_box, read_lef  # noqa: E402

SKIPPED = ("FILLER", "DECAP", "TAPCELL")
SPARE = re.compile(r"spare_g\d+_")
COLOURS = {"die": 0xffffff, "macro": 0x606060, "cell": 0xc8c8c8, "spare": 0x0050e0, "highlight": 0x00a000,
           "used": 0xe00000, "wire": 0xff8000}

# marked cells grow by this many pixels on every side, as a placed cell is about two pixels high at full view
GROWTH_PIXELS = 3


def names(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--used", required=True, help="spare cells that the ECO connects, one a line")
    parser.add_argument("--nets", required=True, help="rerouted nets, one DEF net name a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--highlight", help="name pattern of cells drawn green")
    parser.add_argument("--window", help="area shown, X0,Y0,X1,Y1 in um (default: the die)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = Def(args.def_path, wires=True)
    die = tuple(round(v * design.units) for v in design.die)
    if args.window:
        window = [float(v) for v in args.window.split(",")]
        if len(window) != 4 or window[2] <= window[0] or window[3] <= window[1]:
            sys.exit(f"spare_picture: bad window {args.window}")
    else:
        window = list(design.die)
    height = round(args.width * (window[3] - window[1]) / (window[2] - window[0]))
    growth = round(GROWTH_PIXELS * (window[2] - window[0]) / args.width * design.units)

    # inputs
    used = names(args.used)
    nets = names(args.nets)
    plain_names = {name.replace("\\", "") for name in design.components}
    problems = [f"used spare {name} is not in the DEF" for name in used if name not in plain_names]
    problems += [f"used cell {name} is not a spare cell" for name in used if not SPARE.match(name)]
    problems += [f"net {name} is not in the DEF" for name in nets if name not in design.nets]
    wiring = {}
    for name in nets:
        if name not in design.nets:
            continue
        # points and patches have no length and are left out
        wiring[name] = [s for s in design.wires[name]["segments"] if s[1] != s[3] or s[2] != s[4]]
        if not wiring[name]:
            problems.append(f"net {name} has no wiring")
    if problems:
        sys.exit("spare_picture: " + "\n  ".join(problems))

    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("eco")
    # the die first, so that the rest is drawn over it
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS, 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # placement
    # brackets in the pattern are bus indices, so they are matched as they stand rather than as a character set
    pattern = args.highlight.replace("[", "[[]") if args.highlight else None
    counts = dict.fromkeys(COLOURS, 0)
    used_plain = set(used)
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith(SKIPPED) or master not in lef or component["x"] is None:
            continue
        box = db.Box(*[round(v * design.units) for v in placed_box(component, lef[master])])
        plain = name.replace("\\", "")
        if plain in used_plain:
            kind = "used"
        elif SPARE.match(plain):
            kind = "spare"
        elif pattern and fnmatch.fnmatchcase(plain, pattern):
            kind = "highlight"
        else:
            kind = "macro" if lef[master].kind.startswith("BLOCK") else "cell"
        if kind in ("used", "highlight"):
            box = box.enlarged(growth, growth)
        counts[kind] += 1
        top.shapes(layers[kind]).insert(box)
    if args.highlight and not counts["highlight"]:
        sys.exit(f"spare_picture: no cell matches {args.highlight}")

    # wiring of the rerouted nets
    for segments in wiring.values():
        for _, x0, y0, x1, y1 in segments:
            top.shapes(layers["wire"]).insert(db.Edge(x0, y0, x1, y1))
            counts["wire"] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = COLOURS[kind]
        properties.frame_color = 0x000000 if kind == "die" else COLOURS[kind]
        properties.dither_pattern = 0
        properties.width = 2 if kind in ("spare", "highlight", "used", "wire") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        view.zoom_box(db.DBox(*window))
    else:
        view.zoom_fit()
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: {args.out}: {counts['cell'] + counts['spare'] + counts['highlight'] + counts['used']} cells, "
          f"{counts['spare']} unused spares, {counts['used']} used spares, {counts['highlight']} highlighted, "
          f"{len(wiring)} nets with {counts['wire']} wire segments")


if __name__ == "__main__":
    main()
