#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout and merge the standard cells' own layout."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell library GDS")
    parser.add_argument("--allow-empty", default="^$",
                        help="cells that may stay empty, as a regular expression (macros without layout)")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in [options.def_file, options.lyt, *options.lef, *options.gds]:
        if not Path(path).is_file():
            sys.exit(f"stream_gds: {path} is missing")

    # The technology file names its LEF relative to the DEF's folder, which loses
    # every via with only a warning when the DEF lies elsewhere. The LEFs are
    # therefore given by absolute path.
    technology = db.Technology()
    technology.load(options.lyt)
    load_options = technology.load_layout_options
    config = load_options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in options.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(Path(path).resolve()) for path in options.gds]
    load_options.lefdef_config = config

    layout = db.Layout()
    layout.read(options.def_file, load_options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"stream_gds: {options.def_file} gives no top cell")

    # cells without layout, other than the black-box macros
    allowed = re.compile(options.allow_empty)
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if not allowed.match(cell.name):
                missing.append(cell.name)
    if missing:
        sys.exit(f"stream_gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

    # The DEF reader makes a cell of each via. Without the technology LEF the
    # kit's own vias are dropped with only a warning, so every via that the
    # routing names must have come through as a cell with shapes.
    text = Path(options.def_file).read_text()
    routing = text[text.find("\nSPECIALNETS"):]
    named = set(re.findall(r"\) ([A-Za-z]\w*)", routing)) - {"RECT", "NEW", "MASK", "VIRTUAL"}
    cells = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
    lost = sorted(name for name in named if f"VIA_{name}" not in cells or cells[f"VIA_{name}"].is_empty())
    if lost:
        sys.exit(f"stream_gds: {len(lost)} vias of the routing did not come through, such as {', '.join(lost[:5])}")
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))

    # The block's pins come on the pin datatype alone. Copies on the drawn datatype
    # let the integrating level's wires join them.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != options.pin_datatype:
            continue
        drawn = layout.layer(info.layer, options.drawn_datatype)
        shapes = top.shapes(layout.layer(info))
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(options.out, save_options)
    print(f"stream_gds: {options.out}, top cell {top.name}, {len(list(top.each_child_cell()))} cell masters, "
          f"{vias} vias, {copied} pin shapes copied to datatype {options.drawn_datatype}")


if __name__ == "__main__":
    main()
