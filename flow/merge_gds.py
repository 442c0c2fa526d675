import argparse
import os
import subprocess
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


# Paths are read from the flow settings through tclsh, so that they are
# written down once.
def flow_settings(names):
    script = "source flow/settings.tcl\n" + "".join(f"puts [set {name}]\n" for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(zip(names, text.splitlines()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    settings = flow_settings(["design", "tech_lef", "cell_lef", "sram_lef_copy", "cell_gds", "sram_gds", "gds_layer_map"])
    for key in ("tech_lef", "cell_lef", "sram_lef_copy", "cell_gds", "sram_gds", "gds_layer_map"):
        if not os.path.isfile(settings[key]):
            sys.exit(f"merge_gds: {key} {settings[key]} not found")

    # READ
    # The DEF brings wires, vias and pins. Cells come from the kit's GDS by
    # name and never from LEF geometry, so a cell without a layout is left
    # empty and caught below.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = settings["gds_layer_map"]
    config.lef_files = [os.path.abspath(settings[key]) for key in ("tech_lef", "cell_lef", "sram_lef_copy")]
    config.macro_resolution_mode = 2
    config.macro_layout_files = [settings["cell_gds"], settings["sram_gds"]]
    config.produce_pins = True
    config.produce_labels = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.top_cells()
    if len(top) != 1 or top[0].name != settings["design"]:
        sys.exit(f"merge_gds: top cells {[cell.name for cell in top]}, {settings['design']} expected")
    top = top[0]

    # CELL LAYOUTS
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    # PIN SHAPES
    # The DEF pins land on the pin datatype only. They are copied to the
    # drawing datatype, or the wires that reach them stop short in the GDS.
    copied = 0
    for number in METALS.values():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    layout.write(args.gds_file)
    print(f"merge_gds: {args.gds_file}: {layout.cells()} cells, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
