#!/usr/bin/env python3
"""Hold a placed DEF, its scan chain report and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

ASPECT = 1.5
KEEPOUT_SHARE = 0.06
KEEPOUT_CENTRE = (0.65, 0.35)
# the keep-out's edges lie on the site and row grid
KEEPOUT_SNAP_UM = 0.3
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
KEEPOUT_CLEARANCE_UM = 2.9
PIN_CHANNEL_UM = 6.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M7"
GPU_CHAINS = 16
FABRIC_CHAINS = 1

SIDES = [
    ("quad_*", "west"), ("ahb_*", "west"), ("fabric_*", "west"),
    ("texel_*", "east"), ("l1_*", "north"),
    ("gpu_*", "south"), ("scan_*", "south"), ("test_mode", "south"),
]
MACROS = {"fakeram_256x128": 4, "fakeram7_64x28": 4, "fakeregfile_128x64": 2}
PIN_EDGE = {"fakeregfile_128x64": "west", "fakeram7_64x28": "west"}


class CheckError(Exception):
    pass


def read_lef(paths):
    """Size, pin directions and signal pin side of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise CheckError(f"{path}: MACRO {name} has no SIZE")
            pins = {}
            xs = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                rect = re.search(r"RECT ([\d.-]+) [\d.-]+ ([\d.-]+)", pin.group(2))
                if rect and not (use and use.group(1) in ("POWER", "GROUND")):
                    xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            width = float(size.group(1))
            side = None
            if xs:
                side = "west" if sum(xs) / len(xs) < width / 2 else "east"
            masters[name] = {"width": width, "height": float(size.group(2)), "pins": pins, "side": side}
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def entries(body):
    return [entry for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {},
              "pins": {}, "placement_blockages": [], "obstructions": [], "nets": {}, "special_layers": set()}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    parts = sections(text)
    for entry in entries(parts.get("COMPONENTS", "")):
        match = re.match(r"(\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        else:
            name, master = entry.split()[:2]
            design["components"][name] = (master, None, None, None)
    for entry in entries(parts.get("PINS", "")):
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "at": [(int(x) / scale, int(y) / scale) for x, y in places],
        }
    for entry in entries(parts.get("BLOCKAGES", "")):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(int(value) / scale for value in rect.groups())
        if entry.startswith("PLACEMENT"):
            design["placement_blockages"].append(box)
        layer = re.match(r"LAYER (\S+)", entry)
        if layer:
            design["obstructions"].append((layer.group(1), box))
    for entry in entries(parts.get("NETS", "")):
        name = entry.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    for layer in re.findall(r"(?:ROUTED|NEW|FIXED) (M\d|Pad) ", parts.get("SPECIALNETS", "")):
        design["special_layers"].add(layer)
    return design


def placed_box(component, masters):
    master, x, y, orient = component
    size = masters.get(master)
    if size is None:
        raise CheckError(f"no LEF for master {master}")
    width, height = size["width"], size["height"]
    if orient in ("W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def side_of(point, die, tolerance=0.2):
    x, y = point
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def layer_above(layer, top):
    return layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)


def check_outline(design, failures, figures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    figures["die_um"] = f"{width:.3f} x {height:.3f}"
    if width <= height:
        failures.append(f"outline: the die is {width:.3f} wide and {height:.3f} tall, not wider than tall")
    if abs(width / height - ASPECT) > 0.002:
        failures.append(f"outline: aspect {width / height:.4f}, planned {ASPECT}")


def check_keepout(design, masters, failures, figures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if len(design["placement_blockages"]) != 1:
        failures.append(f"keep-out: {len(design['placement_blockages'])} placement blockages, planned one")
        return
    box = design["placement_blockages"][0]
    side_x, side_y = box[2] - box[0], box[3] - box[1]
    share = side_x * side_y / (width * height)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    want = (x0 + KEEPOUT_CENTRE[0] * width, y0 + KEEPOUT_CENTRE[1] * height)
    expected_side = math.sqrt(KEEPOUT_SHARE * width * height)
    figures["keepout_um"] = f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}"
    figures["keepout_share_pct"] = f"{100 * share:.2f}"
    if abs(side_x - expected_side) > 2 * KEEPOUT_SNAP_UM or abs(side_y - expected_side) > 2 * KEEPOUT_SNAP_UM:
        failures.append(f"keep-out: {side_x:.3f} x {side_y:.3f} um, planned a square of {expected_side:.3f} um")
    if math.dist(centre, want) > KEEPOUT_SNAP_UM:
        failures.append(f"keep-out: centre at ({centre[0]:.3f}, {centre[1]:.3f}), planned ({want[0]:.3f}, {want[1]:.3f})")
    obstructed = {layer for layer, rect in design["obstructions"] if rect == box}
    if KEEPOUT_LAYERS - obstructed:
        failures.append(f"keep-out: no routing obstruction on {' '.join(sorted(KEEPOUT_LAYERS - obstructed))}")
    inside = []
    for name, component in design["components"].items():
        if component[1] is None:
            continue
        if overlap(placed_box(component, masters), box):
            inside.append(name)
    if inside:
        failures.append(f"keep-out: it holds {len(inside)} placed cells, such as {inside[0]}")


def check_utilization(design, masters, failures, figures):
    if not design["rows"]:
        failures.append("utilization: the starting DEF has no rows")
        return
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]))
    row_height = min(masters[m]["height"] for m in masters if m.startswith("TAPCELL"))
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    area = 0.0
    for component in design["components"].values():
        size = masters.get(component[0])
        if size is None:
            raise CheckError(f"no LEF for master {component[0]}")
        area += size["width"] * size["height"]
    # reported only: the outline, sized for 52% at the RTL freeze, is held by the sign-off's die area goal
    figures["starting_utilization_pct"] = f"{100 * area / core_area:.2f}"


def check_pins(design, failures, figures):
    counted = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in SIDES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if wanted is None:
            failures.append(f"pins: {name} belongs to no interface of the pin plan")
            continue
        if not pin["at"]:
            failures.append(f"pins: {name} is not placed")
            continue
        side = side_of(pin["at"][0], design["die"])
        counted[wanted] = counted.get(wanted, 0) + 1
        if side != wanted:
            failures.append(f"pins: {name} lies on the {side} edge, planned {wanted}")
        for layer in pin["layers"]:
            if layer_above(layer, TOP_LAYER):
                failures.append(f"pins: {name} is on {layer}, above {TOP_LAYER}")
    figures["pins"] = " ".join(f"{side} {count}" for side, count in sorted(counted.items()))


def facing(component, masters):
    side = masters[component[0]]["side"]
    if component[3] in ("FN", "MY", "S", "R180"):
        side = {"west": "east", "east": "west"}[side]
    return side


def check_macros(design, masters, failures, figures):
    die = design["die"]
    placed = {name: c for name, c in design["components"].items() if c[0] in MACROS}
    for master, count in MACROS.items():
        found = sum(1 for c in placed.values() if c[0] == master)
        if found != count:
            failures.append(f"macros: {found} of {master}, planned {count}")
    boxes = {}
    for name, component in placed.items():
        if component[1] is None:
            failures.append(f"macros: {name} is not placed")
            continue
        box = placed_box(component, masters)
        boxes[name] = box
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"macros: {name} reaches outside the die")
        if component[3] not in ("N", "FN", "R0", "MY"):
            failures.append(f"macros: {name} is turned {component[3]}, which takes its pins off the M4 tracks")
        wanted = PIN_EDGE.get(component[0])
        if wanted and facing(component, masters) != wanted:
            failures.append(f"macros: {name} has its pins to the {facing(component, masters)}, planned {wanted}")
        for block in design["placement_blockages"]:
            if overlap(box, block):
                failures.append(f"macros: {name} overlaps the keep-out")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                failures.append(f"macros: {first} overlaps {second}")

    # line store: two pairs whose pins face each other across the pin channel
    line = sorted((boxes[n][0], n) for n in boxes if placed[n][0] == "fakeram_256x128")
    if len(line) == 4:
        for left, right in ((line[0][1], line[1][1]), (line[2][1], line[3][1])):
            gap = boxes[right][0] - boxes[left][2]
            if facing(placed[left], masters) != "east" or facing(placed[right], masters) != "west":
                failures.append(f"macros: {left} and {right} do not face each other")
            if abs(gap - PIN_CHANNEL_UM) > 0.01:
                failures.append(f"macros: the pin channel between {left} and {right} is {gap:.3f} um")
        if design["placement_blockages"]:
            clearance = design["placement_blockages"][0][0] - boxes[line[3][1]][2]
            figures["line_store_clearance_um"] = f"{clearance:.3f}"
            if clearance < KEEPOUT_CLEARANCE_UM - 1e-6:
                failures.append(f"macros: the line store ends {clearance:.3f} um west of the keep-out")


def check_layers(design, flow_dir, failures, figures):
    above = sorted(layer for layer in design["special_layers"] if layer_above(layer, TOP_LAYER))
    if above:
        failures.append(f"layers: supply wires on {' '.join(above)}")
    if flow_dir is None:
        return
    settings = 0
    for path in sorted(Path(flow_dir).glob("*.tcl")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip().startswith("set_routing_layers"):
                continue
            settings += 1
            for low, high in re.findall(r"-(?:signal|clock) (\w+)-(\w+)", line):
                if layer_above(high, TOP_LAYER):
                    failures.append(f"layers: {path.name}:{number} routes up to {high}")
    if settings == 0:
        failures.append(f"layers: no set_routing_layers in {flow_dir}")
    figures["routing_settings"] = str(settings)


def first_stage(name):
    return re.search(r"(^|[./])first_stage($|\$)", name) is not None


def check_chain_report(chains, failures, figures):
    clocks = [chain.get("clock") for chain in chains]
    if clocks.count("gpu_clk") != GPU_CHAINS or clocks.count("fabric_clk") != FABRIC_CHAINS:
        failures.append(f"scan: {clocks.count('gpu_clk')} gpu_clk and {clocks.count('fabric_clk')} fabric_clk chains,"
                        f" planned {GPU_CHAINS} and {FABRIC_CHAINS}")
    seen = set()
    for chain in chains:
        flops = chain.get("flops", [])
        if len(flops) % 2 or len(flops) == 0:
            failures.append(f"scan: chain {chain.get('chain')} holds {len(flops)} flip-flops, not an even number")
        if flops and first_stage(flops[-1]):
            failures.append(f"scan: chain {chain.get('chain')} ends on the synchronizer first stage {flops[-1]}")
        for flop in flops:
            if flop in seen:
                failures.append(f"scan: {flop} is on two chains")
            seen.add(flop)
    figures["chain_lengths"] = " ".join(str(len(chain.get("flops", []))) for chain in chains)


def source_port(net, design, masters, components, through=("CLK", "A")):
    """Port that drives a net, traced back through the single clock or data input of each driver."""
    for _ in range(64):
        terminals = design["nets"].get(net, [])
        for inst, pin in terminals:
            if inst == "PIN":
                return pin
        driver = None
        for inst, pin in terminals:
            master = masters.get(components.get(inst, ("",))[0])
            if master and master["pins"].get(pin) == "OUTPUT":
                driver = inst
        if driver is None:
            return None
        inputs = [pin for pin in through if pin in masters[components[driver][0]]["pins"]]
        if not inputs:
            return None
        net = design["pin_nets"].get((driver, inputs[0]))
        if net is None:
            return None
    return None


def upstream(net, design, masters, components):
    """Net behind the buffers that placement put on a net."""
    for _ in range(64):
        drivers = [inst for inst, pin in design["nets"].get(net, [])
                   if inst != "PIN" and masters[components[inst][0]]["pins"].get(pin) == "OUTPUT"]
        if len(drivers) != 1 or not re.match(r"(BUF|HB)", components[drivers[0]][0]):
            return net
        net = design["pin_nets"].get((drivers[0], "A"))
    return net


def check_chain_netlist(chains, design, masters, failures):
    components = design["components"]
    design["pin_nets"] = {(inst, pin): net for net, terminals in design["nets"].items() for inst, pin in terminals}
    unescape = lambda name: name.replace("\\", "")
    lookup = {unescape(name): name for name in components}
    on_chain = set()
    for chain in chains:
        index = chain.get("chain")
        previous_net = design["pin_nets"].get(("PIN", chain.get("scan_in")))
        for flop in chain.get("flops", []):
            name = lookup.get(unescape(flop))
            if name is None:
                failures.append(f"scan: chain {index} names {flop}, which the DEF lacks")
                break
            on_chain.add(name)
            si_net = design["pin_nets"].get((name, "SI"))
            if previous_net is None or upstream(si_net, design, masters, components) != previous_net:
                failures.append(f"scan: chain {index} is broken before {flop}")
                break
            clock = source_port(design["pin_nets"].get((name, "CLK")), design, masters, components)
            if clock != chain.get("clock"):
                failures.append(f"scan: {flop} on chain {index} is clocked from {clock}, not {chain.get('clock')}")
            previous_net = design["pin_nets"].get((name, "QN"))
        else:
            out_net = design["pin_nets"].get(("PIN", chain.get("scan_out")))
            if upstream(out_net, design, masters, components) != previous_net:
                failures.append(f"scan: {chain.get('scan_out')} is not driven by the end of chain {index}")
    left_out = [name for name, c in components.items() if c[0].startswith("SDFH") and name not in on_chain]
    if left_out:
        failures.append(f"scan: {len(left_out)} scan flip-flops are on no chain, such as {left_out[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", help="placed DEF")
    parser.add_argument("--start-def", help="DEF of the floorplan with the scan cells, for the starting utilization")
    parser.add_argument("--chains", help="scan chain report of the flow")
    parser.add_argument("--flow", help="folder of the flow scripts, for the routing layers")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    options = parser.parse_args()
    if not (options.placed or options.start_def or options.chains):
        parser.error("give at least one of --def, --start-def and --chains")

    failures = []
    figures = {}
    try:
        lef_dir = Path(options.platform) / "lef"
        masters = read_lef([lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
                           + [lef_dir / f"{name}.lef" for name in MACROS])
        chains = None
        if options.chains:
            report = json.loads(Path(options.chains).read_text())
            chains = report["chains"]
            check_chain_report(chains, failures, figures)
        if options.start_def:
            check_utilization(read_def(options.start_def), masters, failures, figures)
        if options.placed:
            design = read_def(options.placed)
            check_outline(design, failures, figures)
            check_keepout(design, masters, failures, figures)
            check_pins(design, failures, figures)
            check_macros(design, masters, failures, figures)
            check_layers(design, options.flow, failures, figures)
            if chains is not None:
                check_chain_netlist(chains, design, masters, failures)
    except (OSError, KeyError, ValueError, CheckError) as error:
        sys.exit(f"check_floorplan: cannot check: {error}")

    for name, value in figures.items():
        print(f"check_floorplan: {name} {value}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
