import argparse
import os
import sys
import time

from collections import Counter, namedtuple

import klayout.db as db

NAMES = {64: "nwell", 65: "diff", 66: "poly", 67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
VIAS = {(67, 44): "mcon", (68, 44): "via", (69, 44): "via2", (70, 44): "via3", (71, 44): "via4"}
PURPOSES = {20: "", 16: ".pin", 5: ".label"}
TILE = 500.0

Side = namedtuple("Side", "layout top places")


def layer_name(layer, datatype):
    if (layer, datatype) in VIAS:
        return VIAS[(layer, datatype)]
    if layer in NAMES and datatype in PURPOSES:
        return NAMES[layer] + PURPOSES[datatype]
    return ""


def read(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, one expected")
    return layout, tops[0]


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


# HIERARCHY
# The cells under the top come from the same kit in both files. When the
# cells that carry a layer and their placements match, the layer can only
# differ in the top cell's own shapes, which are cheap to compare exactly.
def placements(cell):
    return [(instance.cell.name, f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}")
            for instance in cell.each_inst()]


def carriers(layout, top, index):
    if index is None:
        return {}
    return {cell.name: cell for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and not cell.bbox_per_layer(index).empty()}


def same_below(old, old_index, new, new_index):
    old_cells, new_cells = carriers(old.layout, old.top, old_index), carriers(new.layout, new.top, new_index)
    if set(old_cells) != set(new_cells):
        return False
    for name, cell in old_cells.items():
        other = new_cells[name]
        if sorted(str(shape) for shape in cell.shapes(old_index).each()) != \
                sorted(str(shape) for shape in other.shapes(new_index).each()):
            return False
        if sorted(placements(cell)) != sorted(placements(other)):
            return False
    return sorted(text for name, text in old.places if name in old_cells) == \
        sorted(text for name, text in new.places if name in new_cells)


def top_region(top, index):
    return db.Region(top.shapes(index)) if index is not None else db.Region()


# Regions leave labels out, so texts are compared as lists.
def text_difference(old_texts, new_texts):
    return sum(((Counter(old_texts) - Counter(new_texts)) + (Counter(new_texts) - Counter(old_texts))).values())


def top_texts(top, index):
    return [str(shape.text) for shape in top.shapes(index).each(db.Shapes.STexts)] if index is not None else []


def flat_texts(top, index):
    return [str(text) for text in db.Texts(top.begin_shapes_rec(index)).each()] if index is not None else []


# XOR
# Flat and tiled, for the layers that the cheap test cannot clear.
def flat_xor(old, old_top, old_index, new, new_top, new_index, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.dbu = old.dbu
    empty = db.Layout()
    empty_top = empty.create_cell("EMPTY")
    empty_index = empty.layer(1, 0)
    if old_index is None:
        processor.input("a", empty, empty_top.cell_index(), empty_index)
    else:
        processor.input("a", old, old_top.cell_index(), old_index)
    if new_index is None:
        processor.input("b", empty, empty_top.cell_index(), empty_index)
    else:
        processor.input("b", new, new_top.cell_index(), new_index)
    result = db.Region()
    processor.output("x", result)
    processor.queue("_output(x, a ^ b)")
    processor.execute("mask layer XOR")
    return result


def main():
    parser = argparse.ArgumentParser(description="Layer by layer difference of two GDS files.")
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", action="store_true", help="XOR every layer, without the hierarchy test")
    parser.add_argument("--metal-only", action="store_true", help="fail when a layer below li1 or above met5 differs")
    args = parser.parse_args()

    start = time.time()
    try:
        old, old_top = read(args.old_gds)
        new, new_top = read(args.new_gds)
    except ValueError as error:
        print(f"FAIL input: {error}")
        return 1
    if abs(old.dbu - new.dbu) > 1e-12:
        print(f"FAIL input: database units {old.dbu} and {new.dbu} differ")
        return 1
    if old_top.name != new_top.name:
        print(f"note: top cells {old_top.name} and {new_top.name}")
    print(f"read in {time.time() - start:.0f} s")

    old_layers, new_layers = layers(old), layers(new)
    keys = sorted(set(old_layers) | set(new_layers))
    old_side = Side(old, old_top, placements(old_top))
    new_side = Side(new, new_top, placements(new_top))

    # LAYERS
    print(f"{'layer':<7} {'name':<12} {'top old':>9} {'top new':>9} {'xor shapes':>10} {'xor um2':>12} result  method")
    differing = []
    for key in keys:
        layer_start = time.time()
        old_index, new_index = old_layers.get(key), new_layers.get(key)
        old_count = old_top.shapes(old_index).size() if old_index is not None else 0
        new_count = new_top.shapes(new_index).size() if new_index is not None else 0
        method = "xor"
        shapes, area = None, 0.0
        if not args.flat and same_below(old_side, old_index, new_side, new_index):
            method = "top"
            difference = top_region(old_top, old_index) ^ top_region(new_top, new_index)
            if difference.is_empty() and not text_difference(top_texts(old_top, old_index), top_texts(new_top, new_index)):
                shapes = 0
        if shapes is None:
            method = "xor"
            difference = flat_xor(old, old_top, old_index, new, new_top, new_index, args.threads)
            shapes = difference.count() + text_difference(flat_texts(old_top, old_index), flat_texts(new_top, new_index))
            area = difference.area() * old.dbu * old.dbu
        result = "same" if shapes == 0 else "differs"
        if shapes:
            differing.append(key)
        print(f"{key[0]:>3}/{key[1]:<3} {layer_name(*key):<12} {old_count:>9} {new_count:>9} {shapes:>10} {area:>12.3f} "
              f"{result:<7} {method} {time.time() - layer_start:.0f} s")

    # SUMMARY
    names = [f"{key[0]}/{key[1]}" + (f" {layer_name(*key)}" if layer_name(*key) else "") for key in differing]
    print(f"layers that differ: {', '.join(names) if names else 'none'}")
    print(f"{len(keys)} layers compared in {time.time() - start:.0f} s")
    if args.metal_only:
        # Metal, via and contact-to-li layers all carry GDS numbers 67 to 72.
        front = [name for key, name in zip(differing, names) if not 67 <= key[0] <= 72]
        for name in front:
            print(f"FAIL layer {name}: differs in a metal-only change")
        print("mask layers: FAIL" if front else "mask layers: PASS, metal and via layers only")
        return 1 if front else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
