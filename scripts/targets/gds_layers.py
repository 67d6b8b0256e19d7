#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Two GDS files of one level compared layer by layer
# ============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

# A threshold flavour swap may change only these layers. The kit's LVT and
# SLVT cells are their RVT twins with one implant rectangle over the cell
# boundary on the layer of their flavour, and RVT cells have none. The kit
# comparison below confirms this on every twin at each run.
THRESHOLD_LAYERS = {"LVT", "SLVT"}

TWIN = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
SOURCE = re.compile(r"^(\d+)/(\d+)")
NUMBERED_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(.*\S)\s*$")
MAPPED_NAME = re.compile(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$")

# A cell that the GDS merge met twice keeps a $N suffix on its copy
COPY_SUFFIX = re.compile(r"\$\d+$")


class LayerError(Exception):
    pass


# ============================================================================
# Layer names
# ============================================================================
def layer_names(technology_path):
    """{(layer, datatype): name} from the kit's layer properties, with the
    LEF and DEF layer map for layers that the properties leave unnamed."""
    if not os.path.isfile(technology_path):
        raise LayerError(f"no technology file {technology_path}")
    technology = db.Technology()
    technology.load(technology_path)
    if not technology.layer_properties_file:
        raise LayerError(f"{technology_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(os.path.abspath(technology_path)),
                                   technology.layer_properties_file)
    if not os.path.isfile(properties_path):
        raise LayerError(f"no layer properties file {properties_path}")

    names = {}
    for entry in ElementTree.parse(properties_path).iter("properties"):
        source = SOURCE.match(entry.findtext("source") or "")
        found = NUMBERED_NAME.match(entry.findtext("name") or "")
        if source and found:
            names[(int(source.group(1)), int(source.group(2)))] = found.group(1)

    options = technology.load_layout_options
    configuration = options.lefdef_config
    for line in configuration.layer_map.to_string().splitlines():
        found = MAPPED_NAME.match(line)
        if found:
            names.setdefault((int(found.group(2)), int(found.group(3))), found.group(1))
    if not names:
        raise LayerError(f"no layer name in {properties_path} or the layer map of {technology_path}")
    return names


def label(key, names):
    return f"{key[0]}/{key[1]} {names[key]}"


# ============================================================================
# Kit twins
# ============================================================================
def flat_region(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


# Labels are compared as sets. The kit's LVT and SLVT twins of 18 cells
# repeat one to six M1 pin labels of their RVT cell at the same place.
def flat_labels(layout, cell, key):
    """Set of (string, x, y) of the labels on one layer, flattened."""
    found = set()
    index = layout.find_layer(*key)
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        shape = shapes.shape()
        place = shapes.trans() * shape.text_trans
        found.add((shape.text_string, place.disp.x, place.disp.y))
        shapes.next()
    return found


def twin_layers(paths):
    """Layers on which the kit's LVT and SLVT cells differ from their RVT
    twins, the number of twins compared and the kit's cell names."""
    cells = {}
    layouts = []
    for path in paths:
        if not os.path.isfile(path):
            raise LayerError(f"no kit cell library {path}")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        for cell in layout.each_cell():
            found = TWIN.match(cell.name)
            if found:
                cells[(found.group(1), found.group(2))] = (layout, cell)
    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in layouts for index in layout.layer_indexes()})

    differing = defaultdict(int)
    twins = 0
    for (stem, flavour), (layout, cell) in sorted(cells.items()):
        if flavour == "R" or (stem, "R") not in cells:
            continue
        regular_layout, regular = cells[(stem, "R")]
        twins += 1
        for key in keys:
            shapes = flat_region(layout, cell, key) ^ flat_region(regular_layout, regular, key)
            labels = flat_labels(layout, cell, key) != flat_labels(regular_layout, regular, key)
            if not shapes.is_empty() or labels:
                differing[key] += 1
    if twins == 0:
        raise LayerError(f"no LVT or SLVT cell with an RVT twin in {' '.join(paths)}")
    return differing, twins, {stem + flavour for stem, flavour in cells}


# ============================================================================
# Layout comparison
# ============================================================================
def read_level(path, top):
    if not os.path.isfile(path):
        raise LayerError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayerError(f"{path} is not readable: {error}")
    if not layout.has_cell(top):
        raise LayerError(f"{path} has no cell {top}")
    return layout


def placements(layout, top, index, found):
    """Transformations of every placement of cell index under top."""
    if index in found:
        return found[index]
    result = [db.ICplxTrans()] if index == top else []
    for parent in layout.cell(index).each_parent_inst():
        instance = parent.child_inst()
        rows = instance.na if instance.is_regular_array() else 1
        columns = instance.nb if instance.is_regular_array() else 1
        members = [db.ICplxTrans(db.Trans(instance.a * row + instance.b * column)) * instance.cplx_trans
                   for row in range(rows) for column in range(columns)]
        for outer in placements(layout, top, parent.parent_cell_index(), found):
            result.extend(outer * member for member in members)
    found[index] = result
    return result


def level_labels(layout, top, skipped):
    """{key: set of (string, x, y)} of the labels under cell top, flattened,
    without those inside the cells named in skipped. Only the few cells that
    hold labels are placed, which spares a walk through every instance."""
    found = defaultdict(set)
    placed = {}
    for cell in layout.each_cell():
        if COPY_SUFFIX.sub("", cell.name) in skipped:
            continue
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            texts = list(cell.shapes(index).each(db.Shapes.STexts))
            if not texts:
                continue
            for place in placements(layout, top.cell_index(), cell.cell_index(), placed):
                for shape in texts:
                    position = (place * shape.text_trans).disp
                    found[(info.layer, info.datatype)].add((shape.text_string, position.x, position.y))
    return found


def shape_differences(old, new, top, keys, threads, tile):
    """{key: Region} of the XOR of each layer, flattened, in tiles of the
    given size in um, side by side on the given number of threads."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = old.dbu

    # Empty inputs stand in for a layer that one of the files lacks. The
    # processor only holds references, so every input stays alive here.
    held = []
    results = {}
    script = []
    for number, key in enumerate(keys):
        for side, layout in (("old", old), ("new", new)):
            index = layout.find_layer(*key)
            if index is None:
                empty = db.Region()
                held.append(empty)
                processor.input(f"{side}{number}", empty)
            else:
                processor.input(f"{side}{number}", layout.cell(top).begin_shapes_rec(index))
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        script.append(f"_output(xor{number}, old{number} ^ new{number})")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")

    # Tiles cut a shape that crosses their edges, so the pieces are merged
    # before they are counted.
    for region in results.values():
        region.merge()
    return results


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, metavar="GDS")
    parser.add_argument("--new", required=True, metavar="GDS")
    parser.add_argument("--top", required=True, help="cell compared, with every cell below it")
    parser.add_argument("--tech", required=True, metavar="LYT", help="the kit's KLayout technology file")
    parser.add_argument("--cells", action="append", default=[], metavar="GDS",
                        help="the kit's cell library of one threshold flavour")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge, um")
    arguments = parser.parse_args()

    name = f"gds_layers/{arguments.top}"
    passed = 0
    failed = 0
    start = time.time()

    def verdict(ok, check, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}/{check}: {detail}", flush=True)

    def close():
        print(f"{passed} passed, {failed} failed, {time.time() - start:.0f} s")
        print(f"gds layers {arguments.top}: {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    # Kit layers and twins
    try:
        names = layer_names(arguments.tech)
        threshold = {key for key, text in names.items() if text.split()[0] in THRESHOLD_LAYERS and text.endswith("drawing")}
        unnamed = THRESHOLD_LAYERS - {names[key].split()[0] for key in threshold}
        if unnamed:
            raise LayerError(f"the kit's layer names hold no {' or '.join(sorted(unnamed))} drawing layer")
        if not arguments.cells:
            raise LayerError("no kit cell library given")
        differing, twins, kit_cells = twin_layers(arguments.cells)
    except (LayerError, OSError, RuntimeError, ElementTree.ParseError) as error:
        verdict(False, "kit", str(error))
        return close()
    outside = sorted(key for key in differing if key not in threshold)
    described = ", ".join(f"{label(key, names) if key in names else '%d/%d' % key} in {count}"
                          for key, count in sorted(differing.items()))
    verdict(not outside and bool(differing), "twins",
            f"{twins} LVT and SLVT cells against their RVT twins differ on {described or 'no layer'}"
            + (f", beyond the threshold layers on {len(outside)}" if outside else ", every other layer identical"))
    if outside:
        return close()

    # Layouts
    try:
        old = read_level(arguments.old, arguments.top)
        new = read_level(arguments.new, arguments.top)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise LayerError(f"database units differ, {old.dbu:g} um against {new.dbu:g} um")
    except LayerError as error:
        verdict(False, "layout", str(error))
        return close()
    print(f"gds layers {arguments.top}: {arguments.old} against {arguments.new}, read in {time.time() - start:.0f} s",
          flush=True)

    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in (old, new) for index in layout.layer_indexes()})
    if not keys:
        verdict(False, "layout", "no layer in either file")
        return close()
    unknown = [f"{key[0]}/{key[1]}" for key in keys if key not in names]
    if unknown:
        verdict(False, "layout", f"no name in the kit's layer map for {' '.join(unknown)}")
        return close()

    # Shapes
    begin = time.time()
    shapes = shape_differences(old, new, arguments.top, keys, arguments.threads, arguments.tile)
    print(f"gds layers {arguments.top}: XOR of {len(keys)} layers in {time.time() - begin:.0f} s "
          f"on {arguments.threads} threads, tiles of {arguments.tile:g} um", flush=True)

    # Labels of the level's own cells. Labels inside the kit's cells are
    # their pin names, the same in every twin, and move with the cell's
    # shapes, so the shape comparison covers them.
    begin = time.time()
    old_labels = level_labels(old, old.cell(arguments.top), kit_cells)
    new_labels = level_labels(new, new.cell(arguments.top), kit_cells)
    labels = {key: len(old_labels[key] ^ new_labels[key]) for key in keys}
    print(f"gds layers {arguments.top}: labels compared in {time.time() - begin:.0f} s", flush=True)

    # Table
    area_unit = old.dbu * old.dbu
    print(f"  {'layer':<9}{'name':<20}{'shapes':>10}{'area um2':>14}{'labels':>8}  outcome")
    changed = []
    forbidden = []
    for key in keys:
        count = shapes[key].count()
        area = shapes[key].area() * area_unit
        differs = count > 0 or labels[key] > 0
        if differs:
            changed.append(key)
            if key not in threshold:
                forbidden.append(key)
        outcome = "same" if not differs else ("threshold layer" if key in threshold else "differs")
        print(f"  {'%d/%d' % key:<9}{names[key]:<20}{count:>10}{area:>14.4f}{labels[key]:>8}  {outcome}")
    print(f"differing layers: {', '.join(label(key, names) for key in changed) or 'none'}")

    verdict(not forbidden, "layers",
            f"{len(keys)} layers, {len(changed)} differ"
            + (f", only threshold layers" if changed and not forbidden else "")
            + (f"; beyond the threshold layers: {', '.join(label(key, names) for key in forbidden)}" if forbidden else ""))
    return close()


if __name__ == "__main__":
    sys.exit(main())
