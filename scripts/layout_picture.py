#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x28.lef",
    "fakeregfile_128x64.lef",
]

MACROS = {
    "fakeram_256x128": ("line store", 0x2b4c7e),
    "fakeram7_64x28": ("tag store", 0x8c564b),
    "fakeregfile_128x64": ("payload store", 0x4d4d4d),
}

UNITS = {
    "u_line_fill": 0xff7f0e,
    "u_wait_list": 0x2ca02c,
    "u_texel_replay": 0xd62728,
    "u_tag_lookup": 0x9467bd,
    "u_etc2_decoder": 0xe377c2,
    "u_sort_array_": 0xbcbd22,
    "u_quad_intake": 0x17becf,
}

# flip-flops and latches of the ASAP7 library
REGISTER = re.compile(r"(ASYNC_)?(S?DF|DHL|DLL)")

CELL_COLOUR = 0xdadada
KEEPOUT_COLOUR = 0xb22222
REGION_COLOUR = 0x202020
TEXT_COLOUR = 0x000000

NAME_KEY = "name"
MARGIN = 4.0
LEGEND_WIDTH = 84.0


def read_design(def_path, lef_dir):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [str(Path(lef_dir) / name) for name in LEF_FILES]
    config.read_lef_with_def = False

    # Every master is built from its LEF macro. In the default mode they stay empty
    # ghost cells, and the instances have no size.
    config.macro_resolution_mode = 1
    config.instance_property_name = NAME_KEY
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    for option in ("produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages",
                   "produce_routing", "produce_special_routing", "produce_via_geometry",
                   "produce_labels", "produce_lef_labels", "produce_fills", "produce_regions"):
        setattr(config, option, False)

    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def site_sizes(lef_dir):
    sizes = {}
    for name in LEF_FILES:
        text = (Path(lef_dir) / name).read_text()
        for site, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text,
                                              re.MULTILINE | re.DOTALL):
            sizes[site] = (float(width), float(height))
    return sizes


# The reader keeps no rows, so the core area is taken from the DEF header, as OpenDB
# forms it from the row boxes when it reads a DEF.
def core_area(def_path, lef_dir):
    sizes = site_sizes(lef_dir)
    scale = 1.0
    core = db.DBox()
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = 1.0 / float(words[3])
            elif words[0] == "ROW":
                x, y = float(words[3]) * scale, float(words[4]) * scale
                columns, rows = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]) * scale, float(words[12]) * scale
                width, height = sizes[words[2]]
                core += db.DBox(x, y, x + max(columns - 1, 0) * step_x + width,
                                y + max(rows - 1, 0) * step_y + height)
            elif words[0] == "COMPONENTS":
                break
    return core


def gather(layout):
    top = layout.top_cell()
    outline = layout.find_layer("OUTLINE")
    blockage = layout.find_layer("PLACEMENT_BLK")
    die = top.dbbox_per_layer(outline)
    keepouts = [shape.dbbox() for shape in top.shapes(blockage).each()]

    macros = []
    cells = []
    registers = {unit: [] for unit in UNITS}
    for instance in top.each_inst():
        name = instance.property(NAME_KEY)
        if name is None:
            continue
        master = instance.cell.name
        box = instance.dbbox()
        if master in MACROS:
            macros.append((master, box))
            continue
        cells.append(box)
        if REGISTER.match(master):
            for unit in UNITS:
                if name.startswith(unit):
                    registers[unit].append(box)
                    break
    return top.name, die, keepouts, macros, cells, registers


def region_boxes(core, keepout, macros):
    line_store = [box for master, box in macros if master == "fakeram_256x128"]
    if not line_store:
        raise SystemExit("layout picture: no line store macro (fakeram_256x128) in the design")
    line_left = min(box.left for box in line_store)
    line_top = max(box.top for box in line_store)
    return {
        "A": db.DBox(core.left, core.bottom, line_left, core.top),
        "B": db.DBox(line_left, core.bottom, keepout.left, line_top),
        "C": db.DBox(line_left, line_top, keepout.left, core.top),
        "D": db.DBox(keepout.left, keepout.top, core.right, core.top),
        "E": db.DBox(keepout.right, core.bottom, core.right, keepout.top),
    }


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("floorplan")
        self.styles = []

    def layer(self, colour, fill=True, pattern=0, line_width=1, frame=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, colour, fill, pattern, line_width,
                            colour if frame is None else frame))
        return index

    def boxes(self, layer, boxes):
        shapes = self.top.shapes(layer)
        for box in boxes:
            shapes.insert(box)

    def text(self, layer, string, x, y, size):
        generator = db.TextGenerator.default_generator()
        glyphs = generator.text(string, self.layout.dbu, size / generator.dheight())
        shift = db.DCplxTrans(1.0, 0, False, x, y).to_itrans(self.layout.dbu)
        self.top.shapes(layer).insert(glyphs.transformed(shift))

    # the view takes the layout over and frees it, so this is the last call
    def render(self, path, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        for number, colour, fill, pattern, line_width, frame in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.frame_color = frame
            node.fill_color = colour
            node.dither_pattern = pattern if fill else 1
            node.width = line_width
            node.transparent = False
            view.insert_layer(view.end_layers(), node)

        height = round(width * window.height() / window.width())
        view.save_image_with_options(str(path), width, height, 0, 2, 0, window, False)
        return height


def main():
    parser = argparse.ArgumentParser(description="Draws the placed block with its macros, keep-out and regions.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("lef_dir", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=1300)
    args = parser.parse_args()

    layout = read_design(args.def_file, args.lef_dir)
    design, die, keepouts, macros, cells, registers = gather(layout)
    core = core_area(args.def_file, args.lef_dir)
    if not keepouts:
        raise SystemExit("layout picture: no placement blockage for the keep-out in the design")
    regions = region_boxes(core, keepouts[0], macros)

    picture = Picture(layout.dbu)

    # drawing order, bottom first
    die_layer = picture.layer(0x606060, fill=False)
    cell_layer = picture.layer(CELL_COLOUR)
    unit_layers = {unit: picture.layer(colour) for unit, colour in UNITS.items()}
    macro_layers = {master: picture.layer(colour, frame=0x000000) for master, (_, colour) in MACROS.items()}
    keepout_layer = picture.layer(KEEPOUT_COLOUR, pattern=4, line_width=2)
    region_layer = picture.layer(REGION_COLOUR, fill=False, line_width=2)
    tag_layer = picture.layer(0xffffff, frame=REGION_COLOUR, line_width=2)
    text_layer = picture.layer(TEXT_COLOUR)

    picture.boxes(die_layer, [die])
    picture.boxes(cell_layer, cells)
    for unit, boxes in registers.items():
        picture.boxes(unit_layers[unit], boxes)
    for master, box in macros:
        picture.boxes(macro_layers[master], [box])
    picture.boxes(keepout_layer, keepouts)

    # region outlines and letters
    tag = 8.0
    for letter, box in regions.items():
        picture.boxes(region_layer, [box])
        corner = db.DBox(box.left + 1.5, box.top - 1.5 - tag, box.left + 1.5 + tag, box.top - 1.5)
        picture.boxes(tag_layer, [corner])
        picture.text(text_layer, letter, corner.left + 1.9, corner.bottom + 1.2, 5.6)

    # legend
    x = die.right + MARGIN * 2
    y = die.top - 5.0
    picture.text(text_layer, design, x, y, 5.0)
    y -= 6.0
    picture.text(text_layer, f"{len(cells):,} cells placed", x, y, 3.4)

    def entry(layer, label, count=None):
        nonlocal y
        y -= 7.5
        picture.boxes(layer, [db.DBox(x, y, x + 7.0, y + 4.5)])
        picture.text(text_layer, label, x + 10.0, y + 0.5, 3.4)
        if count is not None:
            picture.text(text_layer, f"{count:>6,}", x + 58.0, y + 0.5, 3.4)

    def heading(label):
        nonlocal y
        y -= 10.0
        picture.text(text_layer, label, x, y, 3.8)

    heading("macros")
    for master, (role, _) in MACROS.items():
        entry(macro_layers[master], role, sum(1 for name, _ in macros if name == master))
    entry(keepout_layer, "keep-out")
    heading("registers")
    for unit in UNITS:
        entry(unit_layers[unit], unit.rstrip("_"), len(registers[unit]))
    heading("other")
    entry(cell_layer, "standard cells")
    entry(tag_layer, "regions A to E")

    window = db.DBox(die.left - MARGIN, die.bottom - MARGIN, die.right + MARGIN + LEGEND_WIDTH, die.top + MARGIN)
    args.png_file.parent.mkdir(parents=True, exist_ok=True)
    height = picture.render(args.png_file, window, args.width)
    print(f"layout picture: {args.png_file} {args.width} x {height} pixels, {len(macros)} macros, "
          f"{sum(len(boxes) for boxes in registers.values())} unit registers")
    for letter, box in regions.items():
        print(f"layout picture: region {letter} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")


if __name__ == "__main__":
    main()
