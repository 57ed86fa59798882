#!/usr/bin/env python3
"""Count wires on reserved tracks, clock trunk wires below M5 and abutted padded cells in a routed DEF."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACRO_LEFS = [PLATFORM / "lef" / f"{name}.lef" for name in ("fakeram_256x128", "fakeram7_64x28", "fakeregfile_128x64")]
CLOCK_PORTS = ("gpu_clk", "fabric_clk")
CLOCK_GATE = re.compile(r"^ICGx")
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
FILL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LOW_LAYERS = ("M1", "M2", "M3", "M4")
PIN_ACCESS_UM = 0.25
LISTED = 10

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')


class InputError(Exception):
    pass


# lef

class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"{path}: cannot read ({error.strerror})")
        tokens = [word for word in LEF_TOKEN.findall(text) if not word.startswith("#")]
        reader = TokenReader(tokens, str(path))
        ended = False
        while not reader.done():
            word = reader.next()
            if word == "END" and reader.peek() == "LIBRARY":
                ended = True
                break
            if word == "LAYER":
                self.read_layer(reader)
            elif word == "VIA":
                self.read_via(reader)
            elif word == "MACRO":
                self.read_macro(reader)
            elif word == "SITE":
                self.read_site(reader)
            elif word in ("VIARULE", "NONDEFAULTRULE", "ARRAY"):
                reader.skip_block(reader.next())
            elif word in ("PROPERTYDEFINITIONS", "SPACING", "UNITS") and reader.peek() != ";":
                reader.skip_block(word)
            else:
                reader.statement()
        if not ended:
            raise InputError(f"{path}: no END LIBRARY, the file is cut short")

    def read_layer(self, reader):
        name = reader.next()
        layer = {"name": name}
        while True:
            word = reader.next()
            if word == "END" and reader.peek() == name:
                reader.next()
                break
            words = [word] + reader.statement()
            if words[0] in ("TYPE", "DIRECTION") and words[0] not in layer:
                layer[words[0]] = words[1]
            elif words[0] in ("WIDTH", "PITCH") and words[0] not in layer:
                layer[words[0]] = reader.number(words[1])
        self.layers[name] = layer

    def read_site(self, reader):
        name = reader.next()
        while True:
            word = reader.next()
            if word == "END" and reader.peek() == name:
                reader.next()
                return
            words = [word] + reader.statement()
            if words[0] == "SIZE":
                self.sites[name] = (reader.number(words[1]), reader.number(words[3]))

    def read_via(self, reader):
        name = reader.next()
        if (reader.peek() or "").upper() in ("DEFAULT", "GENERATED"):
            reader.next()
        shapes = []
        layer = None
        while True:
            word = reader.next()
            if word == "END" and reader.peek() == name:
                reader.next()
                break
            words = [word] + reader.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [reader.number(value) for value in words[1:] if value not in ("(", ")")]
                if layer is None or len(values) < 4:
                    raise InputError(f"{reader.source}: VIA {name} has a RECT that cannot be read")
                shapes.append((layer, *values[-4:]))
            elif words[0] in ("VIARULE", "CUTSIZE"):
                raise InputError(f"{reader.source}: VIA {name} is a generated via, which this reader does not expand")
        self.vias[name] = shapes

    def read_macro(self, reader):
        name = reader.next()
        macro = {"name": name, "class": "", "size": None, "pins": {}}
        while True:
            word = reader.next()
            if word == "END" and reader.peek() == name:
                reader.next()
                break
            if word == "PIN":
                pin = reader.next()
                macro["pins"][pin] = self.read_pin(reader, name, pin)
            elif word == "OBS":
                self.read_port(reader)
            else:
                words = [word] + reader.statement()
                if words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (reader.number(words[1]), reader.number(words[3]))
        if macro["size"] is None:
            raise InputError(f"{reader.source}: MACRO {name} has no SIZE")
        self.macros[name] = macro

    def read_pin(self, reader, macro, pin):
        found = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        while True:
            word = reader.next()
            if word == "END" and reader.peek() == pin:
                reader.next()
                return found
            if word == "PORT":
                found["shapes"] += self.read_port(reader)
                continue
            words = [word] + reader.statement()
            if words[0] == "DIRECTION":
                found["direction"] = words[1]
            elif words[0] == "USE":
                found["use"] = words[1]

    def read_port(self, reader):
        shapes = []
        layer = None
        while True:
            word = reader.next()
            if word == "END":
                return shapes
            words = [word] + reader.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = [reader.number(value) for value in words[1:] if value not in ("MASK", "ITERATE")]
                if words[1] == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))


class TokenReader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def done(self):
        return self.position >= len(self.tokens)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def next(self):
        if self.position >= len(self.tokens):
            raise InputError(f"{self.source}: the file ends inside a statement")
        word = self.tokens[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise InputError(f"{self.source}: expected a number, found {word!r}")


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


def default_lefs(rules=None):
    inputs = (rules or {}).get("inputs", {})
    if "tech_lef" in inputs and "cell_lefs" in inputs:
        return [inputs["tech_lef"], *inputs["cell_lefs"], *map(str, MACRO_LEFS)]
    cells = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    return [str(path) for path in [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", *cells, *MACRO_LEFS]]


# def

class Def:
    def __init__(self, path, sections, optional=()):
        self.path = str(path)
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"{path}: cannot read ({error.strerror})")
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}

        header = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not header:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        self.dbu = int(header.group(1))
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not die:
            raise InputError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) for value in die.groups())
        for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
            name, site, x, y, orient, across, up, step_x, step_y = match.groups()
            self.rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                              "across": int(across), "up": int(up), "step_x": int(step_x or 0)})
        if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
            raise InputError(f"{path}: no END DESIGN, the file is cut short")

        for name in (*optional, *sections):
            body = self.section(text, name)
            if body is None and name in sections:
                raise InputError(f"{path}: no {name} section")
            if body is not None:
                getattr(self, "read_" + name.lower())(body)

    def section(self, text, name):
        start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
        if not start:
            return None
        end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
        if not end:
            raise InputError(f"{self.path}: the {name} section is not closed")
        body = text[start.end():end.start()]
        statements = self.statements(body, name)
        if len(statements) != int(start.group(1)):
            raise InputError(f"{self.path}: {name} announces {start.group(1)} entries and holds {len(statements)}")
        return statements

    def statements(self, body, name):
        if '"' in body:
            tokens = re.findall(r'"[^"]*"|\S+', body)
        else:
            tokens = body.split()
        found = []
        current = None
        for token in tokens:
            if current is None:
                if token != "-":
                    raise InputError(f"{self.path}: {name} has text outside a statement: {token!r}")
                current = []
            elif token == ";":
                found.append(current)
                current = None
            else:
                current.append(token)
        if current is not None:
            raise InputError(f"{self.path}: the last {name} statement is not closed by ';'")
        return found

    def number(self, word, inside):
        try:
            return int(word)
        except ValueError:
            try:
                value = float(word)
            except ValueError:
                raise InputError(f"{self.path}: {inside}: expected a number, found {word!r}")
            return round(value)

    def read_components(self, statements):
        for words in statements:
            name, master = words[0], words[1]
            entry = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
            index = 2
            while index < len(words):
                if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        raise InputError(f"{self.path}: component {name}: cannot read its location")
                    entry["status"] = words[index + 1]
                    entry["x"] = self.number(words[index + 3], name)
                    entry["y"] = self.number(words[index + 4], name)
                    entry["orient"] = words[index + 6]
                    index += 7
                else:
                    index += 1
            self.components[name] = entry

    def read_pins(self, statements):
        for words in statements:
            name = words[0]
            pin = {"net": None, "direction": None, "use": None, "ports": []}
            port = None
            index = 1
            while index < len(words):
                word = words[index]
                if word != "+":
                    index += 1
                    continue
                key = words[index + 1]
                if key == "NET":
                    pin["net"] = words[index + 2]
                elif key in ("DIRECTION", "USE"):
                    pin[key.lower()] = words[index + 2]
                elif key == "PORT" or (key == "LAYER" and port is None):
                    port = {"shapes": [], "x": 0, "y": 0, "orient": "N", "placed": False}
                    pin["ports"].append(port)
                if key == "LAYER":
                    cursor = index + 3
                    if words[cursor] == "MASK":
                        cursor += 2
                    if words[cursor] == "SPACING" or words[cursor] == "DESIGNRULEWIDTH":
                        cursor += 2
                    values = [self.number(words[position], name) for position in (cursor + 1, cursor + 2, cursor + 5, cursor + 6)]
                    port["shapes"].append((words[index + 2], *values))
                elif key in ("PLACED", "FIXED", "COVER"):
                    if port is None:
                        raise InputError(f"{self.path}: pin {name} is placed before it has a shape")
                    port["x"] = self.number(words[index + 3], name)
                    port["y"] = self.number(words[index + 4], name)
                    port["orient"] = words[index + 6]
                    port["placed"] = True
                index += 2
            self.pins[name] = pin

    def read_vias(self, statements):
        for words in statements:
            name = words[0]
            options = {}
            rects = []
            index = 1
            while index < len(words):
                if words[index] != "+":
                    index += 1
                    continue
                key = words[index + 1]
                index += 2
                values = []
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                if key == "RECT":
                    numbers = [self.number(value, name) for value in values[1:] if value not in ("(", ")")]
                    if values[1] == "MASK":
                        numbers = numbers[1:]
                    rects.append((values[0], *numbers[-4:]))
                elif key == "POLYGON":
                    numbers = [self.number(value, name) for value in values[1:] if value not in ("(", ")", "MASK")]
                    rects.append((values[0], min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
                else:
                    options[key] = values
            if "VIARULE" in options:
                rects = self.generated_via(name, options)
            elif not rects:
                raise InputError(f"{self.path}: via {name} has neither shapes nor a via rule")
            self.vias[name] = [(layer, *box) for layer, *box in rects]

    def generated_via(self, name, options):
        try:
            cut_x, cut_y = (self.number(value, name) for value in options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            space_x, space_y = (self.number(value, name) for value in options["CUTSPACING"])
            enclosure = [self.number(value, name) for value in options["ENCLOSURE"]]
        except (KeyError, ValueError):
            raise InputError(f"{self.path}: via {name}: its via rule parameters cannot be read")
        rows, columns = (self.number(value, name) for value in options.get("ROWCOL", ["1", "1"]))
        origin = [self.number(value, name) for value in options.get("ORIGIN", ["0", "0"])]
        offset = [self.number(value, name) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
            half_x, half_y = width / 2 + enclose_x, height / 2 + enclose_y
            shapes.append((layer, round(centre_x - half_x), round(centre_y - half_y),
                           round(centre_x + half_x), round(centre_y + half_y)))
        return shapes

    def read_nondefaultrules(self, statements):
        for words in statements:
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = self.number(words[index + 3], words[0])
            self.rules[words[0]] = widths

    def read_nets(self, statements):
        for words in statements:
            name = words[0]
            net = {"pins": [], "use": "SIGNAL", "rule": None, "paths": []}
            index = 1
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                if close - index < 3:
                    raise InputError(f"{self.path}: net {name}: cannot read a connection")
                net["pins"].append((words[index + 1], words[index + 2]))
                index = close + 1
            while index < len(words):
                if words[index] != "+":
                    raise InputError(f"{self.path}: net {name}: unexpected {words[index]!r}")
                key = words[index + 1]
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self.read_route(words, index, name, net)
                elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "XTALK",
                             "ORIGINAL", "FREQUENCY", "FIXEDBUMP"):
                    if key == "USE":
                        net["use"] = words[index]
                    elif key == "NONDEFAULTRULE":
                        net["rule"] = words[index]
                    index += 1
                elif key == "PROPERTY":
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise InputError(f"{self.path}: net {name}: the statement + {key} is not read by this check")
            self.nets[name] = net

    def read_route(self, words, index, name, net):
        path = None
        while index < len(words) and words[index] != "+":
            word = words[index]
            if path is None or word == "NEW":
                if word == "NEW":
                    index += 1
                path = {"layer": words[index], "items": [], "taper": False}
                net["paths"].append(path)
                index += 1
                continue
            if word in ("TAPER",):
                path["taper"] = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                if word == "TAPERRULE":
                    path["taper"] = True
                if word == "STYLE":
                    raise InputError(f"{self.path}: net {name}: STYLE wires are not read by this check")
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3):
                    raise InputError(f"{self.path}: net {name}: cannot read the point {' '.join(values)}")
                point = [None if value == "*" else self.number(value, name) for value in values]
                path["items"].append(("point", point))
                index = end + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise InputError(f"{self.path}: net {name}: cannot read a RECT patch")
                path["items"].append(("rect", [self.number(value, name) for value in words[index + 2:index + 6]]))
                index += 7
            elif word == "VIRTUAL":
                end = words.index(")", index)
                path["items"].append(("virtual", [self.number(value, name) for value in words[index + 2:end]]))
                index = end + 1
            else:
                orient = None
                if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[index + 1]
                path["items"].append(("via", word, orient))
                index += 2 if orient else 1
        return index


# geometry

def place_box(box, x, y, width, height, orient):
    """Box of a master's shape (master coordinates) placed at x, y with an orientation."""
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "W":
        corners = (height - y2, x1, height - y1, x2)
    elif orient == "E":
        corners = (y1, width - x2, y2, width - x1)
    elif orient == "FW":
        corners = (y1, x1, y2, x2)
    elif orient == "FE":
        corners = (height - y2, width - x2, height - y1, width - x1)
    else:
        raise InputError(f"unknown orientation {orient}")
    return (x + corners[0], y + corners[1], x + corners[2], y + corners[3])


def net_shapes(design, lef, net, name):
    """Every metal shape of a net's routing as (layer, x1, y1, x2, y2, kind)."""
    shapes = []
    widths = design.rules.get(net["rule"], {}) if net["rule"] else {}
    if net["rule"] and net["rule"] not in design.rules:
        raise InputError(f"{design.path}: net {name} names the rule {net['rule']}, which the DEF does not define")
    for path in net["paths"]:
        layer = path["layer"]
        last = None
        for item in path["items"]:
            kind = item[0]
            if kind == "point":
                x, y = item[1][0], item[1][1]
                if last is not None:
                    x = last[0] if x is None else x
                    y = last[1] if y is None else y
                elif x is None or y is None:
                    raise InputError(f"{design.path}: net {name}: a path starts with '*'")
                extension = item[1][2] if len(item[1]) == 3 else None
                if last is not None and (x, y) != (last[0], last[1]):
                    shapes.append(wire_box(design, lef, layer, widths, path["taper"], last, (x, y, extension), name))
                last = (x, y, extension)
            elif kind == "virtual":
                last = (item[1][0], item[1][1], None)
            elif kind == "rect":
                if last is None:
                    raise InputError(f"{design.path}: net {name}: a RECT patch has no point")
                dx1, dy1, dx2, dy2 = item[1]
                shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, "patch"))
            elif kind == "via":
                if last is None:
                    raise InputError(f"{design.path}: net {name}: the via {item[1]} has no point")
                if item[2] not in (None, "N"):
                    raise InputError(f"{design.path}: net {name}: rotated via {item[1]} {item[2]} is not read by this check")
                pads = via_shapes(design, lef, item[1], name)
                metal = [pad for pad in pads if pad[0] in lef.layers and lef.layers[pad[0]].get("TYPE") == "ROUTING"]
                for pad_layer, x1, y1, x2, y2 in metal:
                    shapes.append((pad_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, "via"))
                others = sorted({pad[0] for pad in metal} - {layer})
                if len(others) != 1:
                    raise InputError(f"{design.path}: net {name}: the via {item[1]} does not join {layer} to another layer")
                layer = others[0]
                last = (last[0], last[1], None)
    return shapes


def via_shapes(design, lef, name, net):
    if name in design.vias:
        return design.vias[name]
    if name in lef.vias:
        scale = design.dbu
        return [(layer, round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
                for layer, x1, y1, x2, y2 in lef.vias[name]]
    raise InputError(f"{design.path}: net {net}: the via {name} is defined neither in the DEF nor in the LEF")


def wire_box(design, lef, layer, widths, taper, start, end, name):
    if layer not in lef.layers or "WIDTH" not in lef.layers[layer]:
        raise InputError(f"{design.path}: net {name}: the layer {layer} has no width in the technology LEF")
    width = lef.layers[layer]["WIDTH"] * design.dbu
    if not taper and layer in widths:
        width = widths[layer]
    half = round(width / 2)
    x1, y1, start_extension = start
    x2, y2, end_extension = end
    if x1 != x2 and y1 != y2:
        raise InputError(f"{design.path}: net {name}: a diagonal wire on {layer} is not read by this check")
    start_extension = half if start_extension is None else start_extension
    end_extension = half if end_extension is None else end_extension
    if (x1, y1) > (x2, y2):
        x1, y1, x2, y2 = x2, y2, x1, y1
        start_extension, end_extension = end_extension, start_extension
    if y1 == y2:
        return (layer, x1 - start_extension, y1 - half, x2 + end_extension, y1 + half, "wire")
    return (layer, x1 - half, y1 - start_extension, x1 + half, y2 + end_extension, "wire")


def describe(shape, dbu):
    layer, x1, y1, x2, y2, kind = shape
    return f"{kind} on {layer} from ({x1 / dbu:.3f}, {y1 / dbu:.3f}) to ({x2 / dbu:.3f}, {y2 / dbu:.3f})"


# reserved tracks

def reserved_track_hits(design, lef, rules):
    dbu = design.dbu
    die_um = rules["die_um"]
    die = tuple(round(value * dbu) for value in die_um)
    if die != design.die:
        raise InputError(f"the rules were derived for the die {die_um} um, the DEF has "
                         f"{[value / dbu for value in design.die]} um: derive them again")
    grids = {}
    for rule in rules["reserved_tracks"]:
        low = die[1] if rule["axis"] == "y" else die[0]
        grids[rule["layer"]] = {
            "axis": rule["axis"],
            "first": low + round(rule["offset_um"] * dbu),
            "pitch": round(rule["pitch_um"] * dbu),
            "tracks": rule["tracks"],
            "period": rule["period"],
            "index": rule["reserved_index"],
            "half": round(rule["obstruction_width_um"] * dbu / 2),
        }
    hits = []
    for name, net in design.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for shape in net_shapes(design, lef, net, name):
            grid = grids.get(shape[0])
            if grid is None:
                continue
            low, high = (shape[2], shape[4]) if grid["axis"] == "y" else (shape[1], shape[3])
            # tracks whose reserved band meets the shape with a positive overlap
            first = (low - grid["half"] - grid["first"]) // grid["pitch"] + 1
            last = -((grid["first"] - high - grid["half"]) // grid["pitch"]) - 1
            for track in range(max(first, 0), min(last, grid["tracks"] - 1) + 1):
                if track % grid["period"] == grid["index"]:
                    hits.append((name, shape, track))
                    break
    return hits


# clock trunk

def single_in_single_out(macro):
    signals = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    inputs = [pin for pin in signals if pin["direction"] == "INPUT"]
    outputs = [pin for pin in signals if pin["direction"] == "OUTPUT"]
    return len(signals) == 2 and len(inputs) == 1 and len(outputs) == 1


def output_pin(macro):
    return next(name for name, pin in macro["pins"].items()
                if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND"))


def clock_trunk_nets(design, lef, clock_ports):
    connections = {}
    for name, net in design.nets.items():
        for instance, pin in net["pins"]:
            connections[(instance, pin)] = name
    port_nets = {}
    for port in clock_ports:
        if port not in design.pins:
            raise InputError(f"{design.path}: no clock port {port}")
        net = design.pins[port]["net"]
        if net not in design.nets:
            raise InputError(f"{design.path}: the clock port {port} is on no net of the NETS section")
        port_nets[port] = net

    trunk = []
    seen = set()
    pending = list(port_nets.values())
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        loads = 0
        sinks = 0
        for instance, pin in design.nets[name]["pins"]:
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    sinks += 1
                continue
            component = design.components.get(instance)
            if component is None:
                raise InputError(f"{design.path}: net {name} names the unknown component {instance}")
            macro = lef.macros.get(component["master"])
            if macro is None:
                raise InputError(f"no LEF macro {component['master']} for {instance}")
            if pin not in macro["pins"]:
                raise InputError(f"{design.path}: {instance} ({component['master']}) has no pin {pin}")
            if macro["pins"][pin]["direction"] == "OUTPUT":
                continue
            loads += 1
            if single_in_single_out(macro):
                follow = (instance, output_pin(macro))
            elif CLOCK_GATE.match(component["master"]) and macro["pins"][pin]["use"] == "CLOCK":
                follow = (instance, output_pin(macro))
            else:
                sinks += 1
                continue
            if follow in connections:
                pending.append(connections[follow])
        if loads and not sinks:
            trunk.append(name)
    return sorted(trunk), len(seen)


def pin_windows(design, lef, net, margin):
    windows = []
    for instance, pin in net["pins"]:
        if instance == "PIN":
            for port in design.pins[pin]["ports"]:
                for layer, *box in port["shapes"]:
                    windows.append(grow(place_box(box, port["x"], port["y"], 0, 0, port["orient"]), margin))
            continue
        component = design.components[instance]
        macro = lef.macros[component["master"]]
        width, height = (round(value * design.dbu) for value in macro["size"])
        for layer, x1, y1, x2, y2 in macro["pins"][pin]["shapes"]:
            local = tuple(round(value * design.dbu) for value in (x1, y1, x2, y2))
            box = place_box(local, component["x"], component["y"], width, height, component["orient"])
            windows.append(grow(box, margin))
    return windows


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(shape, box):
    return box[0] <= shape[1] and box[1] <= shape[2] and shape[3] <= box[2] and shape[4] <= box[3]


def clock_trunk_hits(design, lef, trunk, margin):
    hits = []
    for name in trunk:
        net = design.nets[name]
        windows = pin_windows(design, lef, net, margin)
        for shape in net_shapes(design, lef, net, name):
            if shape[0] not in LOW_LAYERS:
                continue
            if any(inside(shape, window) for window in windows):
                continue
            hits.append((name, shape))
    return hits


# padded cells

def is_fill(master, macro):
    return FILL_NAMES.match(master) is not None or any(macro["class"].startswith(kind) for kind in FILL_CLASSES)


def abutted_padded_cells(design, lef, padded):
    site_widths = {row["step_x"] for row in design.rows if row["step_x"]}
    if len(site_widths) != 1:
        raise InputError(f"{design.path}: the rows do not share one site width")
    site = site_widths.pop()
    rows = {}
    for name, component in design.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise InputError(f"no LEF macro {component['master']} for {name}")
        if not macro["class"].startswith("CORE") or is_fill(component["master"], macro):
            continue
        if component["x"] is None:
            raise InputError(f"{design.path}: {name} is not placed")
        if component["orient"] not in ("N", "S", "FN", "FS"):
            raise InputError(f"{design.path}: {name} is rotated ({component['orient']}), so it sits in no row")
        width = round(macro["size"][0] * design.dbu)
        rows.setdefault(component["y"], []).append((component["x"], component["x"] + width, name,
                                                   component["master"] in padded))
    abutted = {}
    for y, cells in rows.items():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            if gap >= site or not (left[3] or right[3]):
                continue
            for cell, other in ((left, right), (right, left)):
                if cell[3]:
                    abutted.setdefault(cell[2], other[2])
    return abutted, site


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--rules", required=True, help="manufacturing_rules.json of the same floorplan")
    parser.add_argument("--lef", action="append", help="LEF file, technology first; default: those the rules name")
    parser.add_argument("--clock-port", action="append", help="clock port; default: gpu_clk and fabric_clk")
    options = parser.parse_args()
    clock_ports = options.clock_port or list(CLOCK_PORTS)

    try:
        try:
            rules = json.loads(Path(options.rules).read_text())
            padded = set(rules["padding"]["masters"])
            tracks = rules["reserved_tracks"]
        except OSError as error:
            raise InputError(f"{options.rules}: cannot read ({error.strerror})")
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{options.rules}: not a rules summary ({error})")
        if not padded or sorted(rule["layer"] for rule in tracks) != ["M6", "M7"]:
            raise InputError(f"{options.rules}: no padded masters, or the reserved tracks are not on M6 and M7")
        lef = read_lefs(options.lef or default_lefs(rules))
        design = Def(options.def_file, ("COMPONENTS", "PINS", "NETS"), optional=("VIAS", "NONDEFAULTRULES"))
        dbu = design.dbu
        routed = sum(1 for net in design.nets.values() if net["paths"])
        if not routed:
            raise InputError(f"{options.def_file}: no net is routed")

        track_hits = reserved_track_hits(design, lef, rules)
        trunk, clock_nets = clock_trunk_nets(design, lef, clock_ports)
        margin = round(PIN_ACCESS_UM * dbu)
        trunk_hits = clock_trunk_hits(design, lef, trunk, margin)
        abutted, site = abutted_padded_cells(design, lef, padded)
    except InputError as error:
        sys.exit(f"check_manufacturing: FAIL: {error}")

    placed_padded = sum(1 for component in design.components.values() if component["master"] in padded)
    print(f"check_manufacturing: {options.def_file}, {len(design.components)} components, {routed} routed nets")
    for rule in tracks:
        print(f"reserved tracks on {rule['layer']}: {rule['reserved']} of {rule['tracks']}, {rule['rule']}")
    print("rule: a wire, via pad or patch of a signal or clock net on M6 or M7 counts when its metal overlaps "
          f"a reserved track's band (centre line +-{tracks[0]['obstruction_width_um'] / 2:g} um)")
    print(f"clock trunk: {len(trunk)} of {clock_nets} clock nets traced from {', '.join(clock_ports)}")
    print("rule: a clock net is traced from the clock ports through buffers, inverters and clock gates, and is a trunk "
          "net when every load on it is a buffer, an inverter or a clock gate's clock pin (no register, macro or "
          "other load). Every wire, via pad or patch of a trunk net on M1 to M4 counts, except one that lies wholly "
          f"within {PIN_ACCESS_UM:g} um of a pin of that net, which is the via stack of a pin access.")
    print(f"padded cells: {placed_padded} instances of the {len(padded)} padded masters")
    print(f"rule: a padded cell abuts when a logic cell in the same row starts or ends less than one site "
          f"({site / dbu:g} um) from it; fill, decap and tap cells are not logic cells")

    for name, shape, track in track_hits[:LISTED]:
        print(f"  reserved track {track}: net {name}, {describe(shape, dbu)}")
    for name, shape in trunk_hits[:LISTED]:
        print(f"  clock trunk: net {name}, {describe(shape, dbu)}")
    for name, other in sorted(abutted.items())[:LISTED]:
        print(f"  abutted: {name} ({design.components[name]['master']}) beside {other} ({design.components[other]['master']})")

    print(f"wires on reserved tracks: {len(track_hits)}")
    print(f"clock trunk segments below M5: {len(trunk_hits)}")
    print(f"abutted padded cells: {len(abutted)}")
    if track_hits or trunk_hits or abutted:
        sys.exit("check_manufacturing: FAIL")
    print("check_manufacturing: PASS")


if __name__ == "__main__":
    main()
