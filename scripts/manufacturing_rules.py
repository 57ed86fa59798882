#!/usr/bin/env python3
"""Write the manufacturability restrictions that the installed ASAP7 LEF files imply, as OpenROAD commands and JSON."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

RESERVED_LAYERS = ("M6", "M7")
RESERVED_PERIOD = 4
RESERVED_INDEX = 3
CLOCK_TRUNK_LAYERS = ("M5", "M7")
PADDED_SIGNAL_PINS = 5
PADDING_SITES = 1

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+|"')
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}
PLAIN_BLOCKS = {"PROPERTYDEFINITIONS", "SPACING"}


class LefError(Exception):
    pass


class Lef:
    """Layers and macros of one LEF file, read strictly so that a damaged file stops the run."""

    def __init__(self, path):
        self.path = Path(path)
        try:
            text = self.path.read_text()
        except OSError as error:
            raise LefError(f"{path}: cannot read ({error.strerror})")
        self.tokens = []
        line = 1
        last = 0
        for match in TOKEN.finditer(text):
            word = match.group()
            line += text.count("\n", last, match.start())
            last = match.start()
            if word == '"':
                raise LefError(f"{path}:{line}: a quoted string is not closed")
            if not word.startswith("#"):
                self.tokens.append((word, line))
        self.position = 0
        self.dbu_per_um = None
        self.layers = {}
        self.macros = {}
        self.read_library()

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def next(self, inside):
        if self.position >= len(self.tokens):
            self.fail(f"the file ends inside {inside}")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def statement(self, first, inside):
        words = [first]
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def number(self, word, what):
        try:
            return float(word)
        except ValueError:
            self.fail(f"{what} is not a number: {word}")

    def read_library(self):
        ended = False
        while self.position < len(self.tokens):
            word = self.next("the library")
            if word == "END":
                if self.next("the library") != "LIBRARY":
                    self.fail("END outside of any block")
                ended = True
                break
            if word == "LAYER":
                self.read_layer(self.next("a LAYER statement"))
            elif word == "MACRO":
                self.read_macro(self.next("a MACRO statement"))
            elif word == "UNITS":
                self.read_units()
            elif word in NAMED_BLOCKS:
                self.skip_block(self.next(f"a {word} statement"), word)
            elif word in PLAIN_BLOCKS and self.peek() != ";":
                self.skip_block(word, word)
            else:
                self.statement(word, "the library")
        if not ended:
            self.fail("the file ends before END LIBRARY")

    def skip_block(self, name, kind):
        while True:
            word = self.next(f"{kind} {name}")
            if word == "END" and self.peek() == name:
                self.position += 1
                return

    def read_units(self):
        while True:
            word = self.next("UNITS")
            if word == "END":
                if self.next("UNITS") != "UNITS":
                    self.fail("UNITS is not closed by END UNITS")
                return
            words = self.statement(word, "UNITS")
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.dbu_per_um = int(self.number(words[2], "DATABASE MICRONS"))

    def read_layer(self, name):
        layer = {"name": name}
        while True:
            word = self.next(f"LAYER {name}")
            if word == "END":
                if self.next(f"LAYER {name}") != name:
                    self.fail(f"LAYER {name} is not closed by END {name}")
                break
            words = self.statement(word, f"LAYER {name}")
            key = words[0]
            if key in ("TYPE", "DIRECTION") and key not in layer:
                layer[key] = words[1]
            elif key in ("PITCH", "OFFSET", "WIDTH") and key not in layer:
                layer[key] = [self.number(value, f"{key} of {name}") for value in words[1:]]
        self.layers[name] = layer

    def read_macro(self, name):
        macro = {"name": name, "class": None, "pins": {}}
        while True:
            word = self.next(f"MACRO {name}")
            if word == "END":
                if self.next(f"MACRO {name}") != name:
                    self.fail(f"MACRO {name} is not closed by END {name}")
                break
            if word == "PIN":
                pin = self.next(f"a PIN of {name}")
                macro["pins"][pin] = self.read_pin(name, pin)
            elif word == "OBS":
                self.read_port(f"OBS of {name}")
            else:
                words = self.statement(word, f"MACRO {name}")
                if words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
        if macro["class"] is None:
            self.fail(f"MACRO {name} has no CLASS")
        self.macros[name] = macro

    def read_pin(self, macro, pin):
        use = "SIGNAL"
        while True:
            word = self.next(f"PIN {pin} of {macro}")
            if word == "END":
                if self.next(f"PIN {pin} of {macro}") != pin:
                    self.fail(f"PIN {pin} of {macro} is not closed by END {pin}")
                return use
            if word == "PORT":
                self.read_port(f"a PORT of {macro}/{pin}")
            else:
                words = self.statement(word, f"PIN {pin} of {macro}")
                if words[0] == "USE":
                    use = words[1]

    def read_port(self, inside):
        while True:
            word = self.next(inside)
            if word == "END":
                return
            self.statement(word, inside)


def routing_layer(lef, name):
    layer = lef.layers.get(name)
    if layer is None:
        raise LefError(f"{lef.path}: no LAYER {name}")
    if layer.get("TYPE") != "ROUTING":
        raise LefError(f"{lef.path}: LAYER {name} is not a routing layer")
    for key in ("DIRECTION", "PITCH", "WIDTH"):
        if key not in layer:
            raise LefError(f"{lef.path}: LAYER {name} has no {key}")
    return layer


def track_offsets(path):
    """Offsets and pitches that the floorplan's make_tracks commands give, by layer and axis."""
    found = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LefError(f"{path}: cannot read ({error.strerror})")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words or words[0] != "make_tracks":
            continue
        if len(words) < 2 or len(words) % 2:
            raise LefError(f"{path}:{number}: cannot read the make_tracks command")
        options = dict(zip(words[2::2], words[3::2]))
        try:
            grid = {key.lstrip("-"): float(value) for key, value in options.items()}
        except ValueError:
            raise LefError(f"{path}:{number}: a make_tracks value is not a number")
        found.setdefault(words[1], []).append(grid)
    return found


def reserved_tracks(tech, name, die, tracks):
    layer = routing_layer(tech, name)
    horizontal = layer["DIRECTION"] == "HORIZONTAL"
    axis = "y" if horizontal else "x"
    pitch = layer["PITCH"][1 if horizontal and len(layer["PITCH"]) > 1 else 0]
    if "OFFSET" in layer:
        offset = layer["OFFSET"][1 if horizontal and len(layer["OFFSET"]) > 1 else 0]
        source = "technology LEF"
    else:
        offset = None
        source = "track file"
    if tracks is not None:
        grids = tracks.get(name, [])
        if len(grids) != 1 or f"{axis}_offset" not in grids[0] or f"{axis}_pitch" not in grids[0]:
            raise LefError(f"the track file needs one make_tracks command for {name} with -{axis}_offset and -{axis}_pitch")
        if abs(grids[0][f"{axis}_pitch"] - pitch) > 1e-9:
            raise LefError(f"{name}: the track file's pitch {grids[0][f'{axis}_pitch']} differs from the LEF's {pitch}")
        if offset is not None and abs(grids[0][f"{axis}_offset"] - offset) > 1e-9:
            raise LefError(f"{name}: the track file's offset differs from the LEF's {offset}")
        offset = grids[0][f"{axis}_offset"]
    if offset is None:
        raise LefError(f"{tech.path}: LAYER {name} has no OFFSET, so the track file (--tracks) must give it")

    dbu = tech.dbu_per_um
    low, high = (die[1], die[3]) if horizontal else (die[0], die[2])
    across = (die[0], die[2]) if horizontal else (die[1], die[3])
    pitch_dbu, offset_dbu, half_dbu = round(pitch * dbu), round(offset * dbu), round(layer["WIDTH"][0] * dbu / 2)
    count = (round(high * dbu) - round(low * dbu) - offset_dbu) // pitch_dbu + 1
    centres = [round(low * dbu) + offset_dbu + index * pitch_dbu for index in range(RESERVED_INDEX, count, RESERVED_PERIOD)]
    boxes = []
    for centre in centres:
        if horizontal:
            boxes.append((round(across[0] * dbu), centre - half_dbu, round(across[1] * dbu), centre + half_dbu))
        else:
            boxes.append((centre - half_dbu, round(across[0] * dbu), centre + half_dbu, round(across[1] * dbu)))
    rule = {
        "layer": name,
        "direction": layer["DIRECTION"].lower(),
        "axis": axis,
        "pitch_um": pitch,
        "offset_um": offset,
        "offset_from": source,
        "period": RESERVED_PERIOD,
        "reserved_index": RESERVED_INDEX,
        "rule": f"track k lies at {axis} = die {axis}0 + offset + k * pitch and is reserved when k % {RESERVED_PERIOD} == {RESERVED_INDEX}",
        "tracks": count,
        "reserved": len(centres),
        "obstruction_width_um": 2 * half_dbu / dbu,
    }
    return rule, boxes


def padded_masters(cell_lefs):
    masters = {}
    for lef in cell_lefs:
        if not lef.macros:
            raise LefError(f"{lef.path}: no MACRO")
        for name, macro in lef.macros.items():
            if not macro["class"].startswith("CORE"):
                continue
            signals = [pin for pin, use in macro["pins"].items() if use not in ("POWER", "GROUND")]
            if len(signals) >= PADDED_SIGNAL_PINS:
                masters[name] = len(signals)
    return masters


def under_build(path):
    target = Path(path).resolve()
    build = (ROOT / "build").resolve()
    if build != target and build not in target.parents:
        raise LefError(f"{path}: outputs go under build/")
    return target


def um(value, dbu):
    return f"{value / dbu:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="die area in um")
    parser.add_argument("--tcl", required=True, help="Tcl file of restrictions, under build/")
    parser.add_argument("--json", required=True, help="summary of the derived rules, under build/")
    parser.add_argument("--tech-lef", default=str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
    parser.add_argument("--cell-lef", action="append", help="standard cell LEF; repeat for each threshold flavor")
    parser.add_argument("--tracks", default=str(PLATFORM / "openRoad" / "make_tracks.tcl"),
                        help="make_tracks commands of the floorplan, for layers whose LEF gives no OFFSET")
    options = parser.parse_args()
    cell_paths = options.cell_lef or [str(PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]

    try:
        tcl_path, json_path = under_build(options.tcl), under_build(options.json)
        die = options.die
        if die[2] <= die[0] or die[3] <= die[1]:
            raise LefError("the die's upper right corner must lie above and right of its lower left")
        tech = Lef(options.tech_lef)
        if tech.dbu_per_um is None:
            raise LefError(f"{tech.path}: no DATABASE MICRONS")
        cells = [Lef(path) for path in cell_paths]
        tracks = track_offsets(options.tracks) if options.tracks else None

        reserved = [reserved_tracks(tech, name, die, tracks) for name in RESERVED_LAYERS]
        routing = [name for name, layer in tech.layers.items() if layer.get("TYPE") == "ROUTING"]
        for name in CLOCK_TRUNK_LAYERS:
            routing_layer(tech, name)
        if routing.index(CLOCK_TRUNK_LAYERS[0]) > routing.index(CLOCK_TRUNK_LAYERS[1]):
            raise LefError("the clock trunk's lowest layer lies above its highest")
        padded = padded_masters(cells)
        if not padded:
            raise LefError("no cell master has five or more signal pins")
    except LefError as error:
        sys.exit(f"manufacturing_rules: {error}")

    dbu = tech.dbu_per_um
    lines = [
        f"# generated by scripts/manufacturing_rules.py from {options.tech_lef}",
        f"# die {' '.join(f'{value:g}' for value in die)} um",
        "",
    ]
    for rule, boxes in reserved:
        lines.append(f"# {rule['layer']}: {rule['rule']}, pitch {rule['pitch_um']:g}, offset {rule['offset_um']:g}")
        for box in boxes:
            region = " ".join(um(value, dbu) for value in box)
            lines.append(f"create_obstruction -region {{{region}}} -layer {rule['layer']}")
        lines.append("")
    low, high = CLOCK_TRUNK_LAYERS
    lines += [
        "# clock trunk, from the clock pin to the last branching buffer",
        f"set clock_trunk_min_layer {low}",
        f"set clock_trunk_max_layer {high}",
        f"set_routing_layers -clock {low}-{high}",
        "",
        f"# one site each side of every cell with {PADDED_SIGNAL_PINS} or more signal pins",
        "set padded_masters {}",
        "foreach master {" + " ".join(sorted(padded)) + "} {",
        "  if {[[ord::get_db] findMaster $master] ne \"NULL\"} {",
        "    lappend padded_masters $master",
        "  }",
        "}",
        f"set_placement_padding -masters $padded_masters -left {PADDING_SITES} -right {PADDING_SITES}",
        "",
    ]
    summary = {
        "generator": "scripts/manufacturing_rules.py",
        "inputs": {"tech_lef": options.tech_lef, "cell_lefs": cell_paths, "tracks": options.tracks},
        "die_um": die,
        "dbu_per_um": dbu,
        "reserved_tracks": [rule for rule, _ in reserved],
        "clock_trunk": {"min_layer": low, "max_layer": high,
                        "nets": "clock nets that reach no clock pin of a register or macro"},
        "padding": {"left_sites": PADDING_SITES, "right_sites": PADDING_SITES, "min_signal_pins": PADDED_SIGNAL_PINS,
                    "signal_pins": "every pin whose USE is neither POWER nor GROUND, clock pins included",
                    "masters": dict(sorted(padded.items()))},
    }
    tcl_path.parent.mkdir(parents=True, exist_ok=True)
    json_path.parent.mkdir(parents=True, exist_ok=True)
    tcl_path.write_text("\n".join(lines))
    json_path.write_text(json.dumps(summary, indent=2) + "\n")
    print(f"manufacturing_rules: {sum(len(boxes) for _, boxes in reserved)} track obstructions, "
          f"clock trunk {low} to {high}, {len(padded)} padded masters")


if __name__ == "__main__":
    main()
