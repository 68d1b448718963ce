#!/usr/bin/env python3
"""The mask list of a change: every GDS layer of two layouts of the block, named from the kit's layer map, with the
shapes that differ between them over the flattened top cell. Needs the klayout module."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# classes by the first word of the kit's layer name
BASE = {"well", "fin", "gate", "dummy", "gcut", "active", "nselect", "pselect", "lig", "lisd", "v0", "p_sub", "sdt",
        "slvt", "lvt", "sramvt"}
MARKER = {"boundary", "text", "comp", "die", "diearea", "sramdrc", "placement_blk", "regions"}
METAL = re.compile(r"[mv][1-9]$")


class Failure(Exception):
    pass


def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if not match:
        raise Failure(f"'{text}' is not a GDS layer/datatype")
    return int(match.group(1)), int(match.group(2))


def only_file(folder, pattern):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        raise Failure(f"{len(found)} files {pattern} in {folder}, expected one")
    return found[0]


def kit_layer_map(kit):
    """Layer names of the kit's layer properties, then of its technology's LEF/DEF map for numbers those leave out.

    Also returns the LEF/DEF layer names that the technology gives no number (blockages, regions), which the GDS merge
    numbers by itself."""
    folder = Path(kit) / "KLayout"
    properties = only_file(folder, "*.lyp")
    technology = only_file(folder, "*.lyt")
    names = {}

    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        label = entry.findtext("name") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).strip()
        if match and label:
            names.setdefault((int(match.group(1)), int(match.group(2))), label)

    lefdef = ElementTree.parse(technology).getroot().find("reader-options/lefdef")
    if lefdef is None:
        raise Failure(f"no LEF/DEF reader options in {technology}")
    mapped = set()
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.findtext("layer-map") or ""):
        mapped.add(name)
        names.setdefault((int(layer), int(datatype)), name)
    unnumbered = set()
    for tag in ("cell-outline-layer", "placement-blockage-layer", "region-layer"):
        name = (lefdef.findtext(tag) or "").strip()
        if name and name not in mapped:
            unnumbered.add(name)
    if not names:
        raise Failure(f"no layer names in {properties} or {technology}")
    return names, unnumbered, [properties, technology]


def layer_class(name):
    word = name.split()[0].split(".")[0].lower()
    if word in BASE:
        return "base"
    if METAL.match(word):
        return "metal"
    if word in MARKER:
        return "marker"
    return None


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise Failure(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    return layout, top


def instance_counts(layout, top):
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_counts(layout, counts, index):
    shapes = texts = 0
    for cell, count in counts.items():
        store = layout.cell(cell).shapes(index)
        if store.is_empty():
            continue
        cell_texts = sum(1 for _ in store.each(db.Shapes.STexts))
        texts += count * cell_texts
        shapes += count * (store.size() - cell_texts)
    return shapes, texts


def flat_texts(layout, top, index):
    found = Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the release that the change starts from")
    parser.add_argument("--new", required=True, help="GDS of the changed release")
    parser.add_argument("--kit", required=True, help="platform folder of the kit, holding KLayout/*.lyp and *.lyt")
    parser.add_argument("--out", required=True, help="where the list is written")
    parser.add_argument("--top", default="mica_ssc")
    parser.add_argument("--metal-only", action="store_true", help="exit 1 when any base layer differs")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="number of a LEF/DEF layer that the kit leaves unnumbered, as the GDS merge wrote it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    started = time.time()
    try:
        names, unnumbered, map_files = kit_layer_map(args.kit)
        given = {}
        for entry in args.name:
            number, _, name = entry.partition("=")
            key = layer_key(number)
            if name not in unnumbered:
                raise Failure(f"--name {entry}: the kit has no unnumbered LEF/DEF layer {name} "
                              f"(it has {', '.join(sorted(unnumbered)) or 'none'})")
            if key in names:
                raise Failure(f"--name {entry}: the kit already names {number} '{names[key]}'")
            given[key] = name
        names.update(given)

        old, old_top = read_layout(args.old, args.top)
        new, new_top = read_layout(args.new, args.top)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise Failure(f"database units differ: {old.dbu} um in {args.old}, {new.dbu} um in {args.new}")
        loaded = time.time()

        keys = sorted({(info.layer, info.datatype) for layout in (old, new)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())})
        unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unnamed:
            raise Failure(f"no name in the layer map for {', '.join(unnamed)}")
        unclassed = [f"{names[key]} ({key[0]}/{key[1]})" for key in keys if layer_class(names[key]) is None]
        if unclassed:
            raise Failure(f"no base, metal or marker class for {', '.join(unclassed)}")

        # tiled xor of every layer in one pass over both layouts
        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.tile_size(args.tile, args.tile)
        processor.dbu = old.dbu
        differences = {}
        for number, (layer, datatype) in enumerate(keys):
            processor.input(f"old{number}", old, old_top.cell_index(), old.layer(layer, datatype))
            processor.input(f"new{number}", new, new_top.cell_index(), new.layer(layer, datatype))
            differences[(layer, datatype)] = db.Region()
            processor.output(f"xor{number}", differences[(layer, datatype)])
            processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
        processor.execute("mask list")
        compared = time.time()

        old_counts = instance_counts(old, old_top)
        new_counts = instance_counts(new, new_top)
        rows = []
        for key in keys:
            old_index, new_index = old.layer(*key), new.layer(*key)
            old_shapes, old_texts = flat_counts(old, old_counts, old_index)
            new_shapes, new_texts = flat_counts(new, new_counts, new_index)
            text_changes = 0
            if old_texts or new_texts:
                before = flat_texts(old, old_top, old_index)
                after = flat_texts(new, new_top, new_index)
                text_changes = sum((before - after).values()) + sum((after - before).values())
            region = differences[key].merged()
            rows.append({"key": key, "name": names[key], "class": layer_class(names[key]),
                         "old": old_shapes + old_texts, "new": new_shapes + new_texts,
                         "polygons": region.count(), "area": region.area() * old.dbu ** 2, "texts": text_changes})
    except Failure as failure:
        print(f"ERROR mask_list: {failure}", file=sys.stderr)
        return 2

    lines = [f"mask list of {args.top}", f"old: {args.old}", f"new: {args.new}",
             f"layer names: {', '.join(str(path) for path in map_files)}"]
    if given:
        lines.append("named here: " + ", ".join(f"{key[0]}/{key[1]} {name}" for key, name in sorted(given.items())))
    lines.append(f"compared: xor of the flattened top cell in {args.tile:g} um tiles, and text string and position")
    lines.append("")
    lines.append(f"{'layer':<9}{'name':<18}{'class':<8}{'old shapes':>11}{'new shapes':>11}{'xor polygons':>14}"
                 f"{'xor area um2':>14}{'text changes':>14}  mask")
    changed = {"base": [], "metal": [], "marker": []}
    for row in rows:
        layer = f"{row['key'][0]}/{row['key'][1]}"
        differs = row["polygons"] or row["texts"]
        if differs:
            changed[row["class"]].append(f"{row['name']} ({layer})")
        lines.append(f"{layer:<9}{row['name']:<18}{row['class']:<8}{row['old']:>11}{row['new']:>11}"
                     f"{row['polygons']:>14}{row['area']:>14.4f}{row['texts']:>14}  {'new' if differs else 'same'}")
    lines.append("")
    for group, listed in changed.items():
        lines.append(f"{group} layers changed: {len(listed)}" + (f" ({', '.join(listed)})" if listed else ""))

    # marker layers (outlines, die area, blockages, regions) are no masks, so they are listed but never gate
    if changed["base"]:
        for entry in changed["base"]:
            lines.append(f"FAIL metal-only: base layer {entry} differs")
        verdict = f"FAIL metal-only: {len(changed['base'])} base layers differ"
    elif changed["metal"]:
        verdict = f"PASS metal-only: no base layer differs, {len(changed['metal'])} metal and via masks are new"
    else:
        verdict = "PASS metal-only: no base, metal or via layer differs"
    lines.append(verdict)

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"run time: {loaded - started:.0f} s to read, {compared - loaded:.0f} s of xor at {args.threads} threads, "
          f"{time.time() - compared:.0f} s to count")
    if args.metal_only and changed["base"]:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
