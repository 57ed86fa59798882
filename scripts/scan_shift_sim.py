#!/usr/bin/env python3
"""Cell models from the kit's Liberty functions, and the scan shift bench's chain table for a stitched netlist."""

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

from check_vt_share import NetlistError, bits_of, read_netlist, top_module

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.sv"))
BENCH_PORTS = ("gpu_clk", "fabric_clk", "gpu_rst_n", "fabric_rst_n", "scan_en", "test_mode", "scan_in", "scan_out")
SCAN_IN = "SI"
SCAN_ENABLE = "SE"

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')
LIBERTY_TEXTS = {}
CELL_INDEX = {}


class BenchError(Exception):
    pass


# liberty

def liberty_text(path):
    cache = LIBERTY_TEXTS
    if path not in cache:
        opener = gzip.open if path.suffix == ".gz" else open
        try:
            with opener(path, "rt") as handle:
                cache[path] = handle.read().replace("\\\n", " ")
        except OSError as error:
            raise BenchError(f"{path}: cannot read ({error})")
    return cache[path]


def liberty_files(flavor):
    files = []
    for group in LIBERTY_GROUPS:
        found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{FLAVORS[flavor]}_SS_nldm_*.lib*"))
        if not found:
            raise BenchError(f"no {group} {FLAVORS[flavor]} SS Liberty file in {LIBERTY_DIR}")
        files.append(found[0])
    return files


def cell_index(flavor):
    cache = CELL_INDEX
    if flavor not in cache:
        cache[flavor] = {}
        for path in liberty_files(flavor):
            for header in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', liberty_text(path)):
                cache[flavor].setdefault(header.group(1), (path, header.start()))
    return cache[flavor]


def find_cell(name):
    match = CELL_NAME.match(name)
    if not match:
        raise BenchError(f"{name} is not a cell of the kit")
    found = cell_index(match.group(1)).get(name)
    if found is None:
        raise BenchError(f"no Liberty cell {name}")
    path, start = found
    return parse_group(liberty_text(path), start, f"{path}: cell {name}")


def parse_group(text, start, where):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            tokens = LIBERTY_TOKEN.findall(text[start:start + brace.end()])
            group, end = read_group(tokens, 0, where)
            return group
    raise BenchError(f"{where}: the group is not closed")


def read_group(tokens, index, where):
    kind = tokens[index]
    if tokens[index + 1] != "(":
        raise BenchError(f"{where}: cannot read the group {kind}")
    close = tokens.index(")", index)
    args = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    index = close + 1
    if tokens[index] != "{":
        raise BenchError(f"{where}: the group {kind} has no body")
    index += 1
    while tokens[index] != "}":
        name = tokens[index]
        following = tokens[index + 1]
        if following == ":":
            group["attrs"][name] = tokens[index + 2].strip('"')
            index += 3
            if tokens[index] == ";":
                index += 1
        elif following == "(":
            close = tokens.index(")", index)
            if tokens[close + 1] == "{":
                child, index = read_group(tokens, index, where)
                group["groups"].append(child)
            else:
                index = close + 1
                if tokens[index] == ";":
                    index += 1
        else:
            raise BenchError(f"{where}: cannot read {name!r} in the group {kind}")
    return group, index + 1


# boolean functions

def parse_function(text, where):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise BenchError(f"{where}: cannot read the function {text!r}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        word = take() if peek() is not None else None
        if word == "(":
            node = either()
            if take() != ")":
                raise BenchError(f"{where}: unbalanced brackets in {text!r}")
            return node
        if word in ("0", "1"):
            return ("const", int(word))
        if word is None or not re.match(r"[A-Za-z_]", word):
            raise BenchError(f"{where}: cannot read the function {text!r}")
        return ("name", word)

    tree = either()
    if position[0] != len(tokens):
        raise BenchError(f"{where}: cannot read the function {text!r}")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# cell models

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs, self.outputs, self.functions = [], [], {}
        self.state = self.gating = None
        if PHYSICAL.match(name):
            return
        group = find_cell(name)
        where = f"cell {name}"
        for pin in (child for child in group["groups"] if child["kind"] == "pin"):
            direction = pin["attrs"].get("direction")
            pin_name = pin["args"][0]
            if direction == "input":
                self.inputs.append(pin_name)
            elif direction == "output":
                self.outputs.append(pin_name)
                function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
                if function:
                    self.functions[pin_name] = parse_function(function, where)
            elif direction != "internal":
                raise BenchError(f"{where}: pin {pin_name} has the direction {direction}")
        storage = [child for child in group["groups"] if child["kind"] in ("ff", "latch")]
        self.gating = group["attrs"].get("clock_gating_integrated_cell")
        if self.gating and self.gating != "latch_posedge_precontrol":
            raise BenchError(f"{where}: clock gate of kind {self.gating} has no model here")
        if self.gating:
            self.gate_pins = {}
            for pin in (child for child in group["groups"] if child["kind"] == "pin"):
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    if pin["attrs"].get(role) == "true":
                        self.gate_pins[role] = pin["args"][0]
        if len(storage) > 1:
            raise BenchError(f"{where}: more than one ff or latch group")
        for output in self.outputs:
            if output not in self.functions and not self.gating:
                raise BenchError(f"{where}: output {output} has no function")
        if storage:
            self.state = {"kind": storage[0]["kind"], "variables": storage[0]["args"], "attrs": storage[0]["attrs"]}

    def model(self):
        ports = self.inputs + self.outputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        where = f"cell {self.name}"
        if self.gating:
            pins = self.gate_pins
            lines += [
                "  reg enabled;",
                "  always @*",
                f"    if (!{pins['clock_gate_clock_pin']})",
                f"      enabled = {pins['clock_gate_enable_pin']} | {pins['clock_gate_test_pin']};",
                f"  assign {pins['clock_gate_out_pin']} = {pins['clock_gate_clock_pin']} & enabled;",
                "endmodule",
            ]
            return "\n".join(lines)
        if self.state:
            first, second = self.state["variables"]
            attrs = self.state["attrs"]
            clear = verilog(parse_function(attrs["clear"], where)) if "clear" in attrs else "1'b0"
            preset = verilog(parse_function(attrs["preset"], where)) if "preset" in attrs else "1'b0"
            both = {"L": "1'b0", "H": "1'b1"}.get(attrs.get("clear_preset_var1"), "1'bx")
            lines += [f"  reg {first};", f"  wire {second};", f"  assign {second} = ~{first};",
                      f"  wire clear;", f"  assign clear = {clear};", f"  wire preset;", f"  assign preset = {preset};"]
            if self.state["kind"] == "ff":
                lines += [
                    "  wire clocked;",
                    f"  assign clocked = {verilog(parse_function(attrs['clocked_on'], where))};",
                    "  always @(posedge clocked or posedge clear or posedge preset)",
                    f"    if (clear && preset) {first} <= {both};",
                    f"    else if (clear) {first} <= 1'b0;",
                    f"    else if (preset) {first} <= 1'b1;",
                    f"    else {first} <= {verilog(parse_function(attrs['next_state'], where))};",
                ]
            else:
                lines += [
                    "  always @*",
                    f"    if (clear && preset) {first} = {both};",
                    f"    else if (clear) {first} = 1'b0;",
                    f"    else if (preset) {first} = 1'b1;",
                    f"    else if ({verilog(parse_function(attrs['enable'], where))}) "
                    f"{first} = {verilog(parse_function(attrs['data_in'], where))};",
                ]
        for output, tree in self.functions.items():
            lines.append(f"  assign {output} = {verilog(tree)};")
        lines.append("endmodule")
        return "\n".join(lines)

    def inversion(self, pin):
        """1 when a combinational cell's output inverts its single input, None when it is no buffer."""
        if self.state or self.gating or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        tree = self.functions[self.outputs[0]]
        results = [evaluate(tree, {self.inputs[0]: value}) for value in (0, 1)]
        return {(0, 1): 0, (1, 0): 1}.get(tuple(results))

    def is_scan_flop(self):
        return bool(self.state) and self.state["kind"] == "ff" and SCAN_IN in self.inputs and SCAN_ENABLE in self.inputs

    def shift_inversion(self, output):
        """1 when the output shows the complement of the bit shifted in on SI."""
        first = self.state["variables"][0]
        next_state = parse_function(self.state["attrs"]["next_state"], self.name)
        tree = self.functions[output]
        seen = set()
        for others in (0, 1):
            values = {pin: others for pin in self.inputs}
            values[SCAN_ENABLE] = 1
            results = []
            for bit in (0, 1):
                values[SCAN_IN] = bit
                state = evaluate(next_state, values)
                results.append(evaluate(tree, {first: state, self.state["variables"][1]: 1 - state}))
            seen.add(tuple(results))
        if len(seen) != 1 or seen.pop() not in ((0, 1), (1, 0)):
            raise BenchError(f"cell {self.name}: {output} does not follow SI when SE is 1")
        return 0 if results == [0, 1] else 1


def write_models(masters, path):
    cells = {name: Cell(name) for name in sorted(masters)}
    text = "\n\n".join(cell.model() for cell in cells.values())
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("// generated by scripts/scan_shift_sim.py from the kit's SS Liberty functions\n\n" + text + "\n")
    return cells


# chains

class Connectivity:
    def __init__(self, module, cells):
        self.alias = {}
        for left, right in module["assigns"]:
            if len(left) != len(right):
                raise BenchError(f"an assign joins {len(left)} bits to {len(right)}")
            for one, other in zip(left, right):
                self.join(one, other)
        self.loads, self.drivers, self.outputs = {}, {}, {}
        for instance in module["instances"]:
            cell = cells.get(instance["master"])
            for pin, bits in instance["pins"].items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if cell is None:
                    continue
                if pin in cell.inputs:
                    self.loads.setdefault(net, []).append((instance, pin))
                elif pin in cell.outputs:
                    self.drivers.setdefault(net, []).append((instance, pin))
                    self.outputs.setdefault(instance["name"], []).append((pin, net))

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.alias[one] = other


def trace_chain(connectivity, cells, scan_in, scan_out):
    """Flops and polarity from a scan input to its scan output."""
    target = connectivity.find(scan_out)
    nets = [(connectivity.find(scan_in), 0)]
    flops = []
    visited = set()
    polarity = 0
    while True:
        hits = []
        pending = list(nets)
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == target:
                hits.append(("out", None, parity))
            for instance, pin in connectivity.loads.get(net, []):
                cell = cells[instance["master"]]
                if cell.is_scan_flop() and pin == SCAN_IN:
                    hits.append(("flop", instance, parity))
                elif cell.inversion(pin) is not None:
                    for _, output in connectivity.outputs.get(instance["name"], []):
                        pending.append((output, parity ^ cell.inversion(pin)))
        where = flops[-1]["name"] if flops else scan_in
        if not hits:
            raise BenchError(f"the chain from {scan_in} ends after {len(flops)} flops at {where}: "
                             f"no scan input or {scan_out} follows")
        if len(hits) > 1:
            names = ", ".join(scan_out if kind == "out" else instance["name"] for kind, instance, _ in hits)
            raise BenchError(f"the chain from {scan_in} forks after {where}: {names}")
        kind, instance, parity = hits[0]
        polarity ^= parity
        if kind == "out":
            return flops, polarity
        if instance["name"] in visited:
            raise BenchError(f"the chain from {scan_in} loops at {instance['name']}")
        visited.add(instance["name"])
        flops.append(instance)
        cell = cells[instance["master"]]
        outputs = connectivity.outputs.get(instance["name"], [])
        if not outputs:
            raise BenchError(f"the chain from {scan_in} stops at {instance['name']}, whose output is not connected")
        nets = [(net, cell.shift_inversion(pin)) for pin, net in outputs]


def read_chains(path):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise BenchError(f"{path}: cannot read ({error.strerror})")
    except ValueError as error:
        raise BenchError(f"{path}: not JSON ({error})")
    chains = report.get("chains") if isinstance(report, dict) else report
    if not isinstance(chains, list) or not chains:
        raise BenchError(f"{path}: no list of chains")
    found = []
    for position, chain in enumerate(chains):
        if not isinstance(chain, dict):
            raise BenchError(f"{path}: chain {position} is not an object")
        index = chain.get("chain", position)
        scan_in = chain.get("scan_in", f"scan_in[{index}]")
        scan_out = chain.get("scan_out", f"scan_out[{index}]")
        listed = next((chain[key] for key in ("flops", "cells", "instances") if isinstance(chain.get(key), list)), None)
        length = chain.get("length", len(listed) if listed is not None else None)
        if not isinstance(length, int) or length < 1:
            raise BenchError(f"{path}: chain {position} gives no length")
        if listed is not None and len(listed) != length:
            raise BenchError(f"{path}: chain {position} lists {len(listed)} flops and gives the length {length}")
        found.append({"scan_in": scan_in, "scan_out": scan_out, "length": length, "flops": listed,
                      "clock": chain.get("clock", chain.get("domain", "?"))})
    return found


def flop_name(entry):
    # the layout database escapes brackets in instance names, the netlist writer does not
    name = entry if isinstance(entry, str) else entry.get("name") or entry.get("instance") or ""
    return name.replace("\\", "")


# bench

def port_index(bit, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", bit)
    if not match:
        raise BenchError(f"{bit} is not a bit of {port}")
    return int(match.group(1))


def dut_instance(module):
    lines = [f"  {module['name']} dut ("]
    connections = []
    for port in module["ports"]:
        direction = module["directions"].get(port)
        if direction is None:
            raise BenchError(f"the port {port} of {module['name']} has no direction")
        if port in BENCH_PORTS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    missing = [port for port in BENCH_PORTS if port not in module["ports"]]
    if missing:
        raise BenchError(f"{module['name']} has no port {', '.join(missing)}")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def build_bench(options):
    out = Path(options.out)
    modules = read_netlist(options.netlist)
    top = top_module(modules, options.top)
    module = modules[top]
    if len(modules) != 1:
        raise BenchError(f"{options.netlist}: the netlist must be flat, it holds {len(modules)} modules")
    macros = {path.stem for path in MACRO_MODELS}
    masters = {instance["master"] for instance in module["instances"]} - macros
    unknown = sorted(master for master in masters if not CELL_NAME.match(master))
    if unknown:
        raise BenchError(f"{options.netlist}: no model for {', '.join(unknown)}")
    cells = write_models(masters, out / "cells.v")

    chains = read_chains(options.chains)
    scan_bits = len(bits_of(module, "scan_in"))
    connectivity = Connectivity(module, cells)
    rows = []
    for chain in chains:
        flops, polarity = trace_chain(connectivity, cells, chain["scan_in"], chain["scan_out"])
        if len(flops) != chain["length"]:
            raise BenchError(f"chain {chain['scan_in']}: the chain report gives {chain['length']} flops, "
                             f"the netlist {len(flops)}")
        if chain["flops"] is not None:
            listed = [flop_name(entry) for entry in chain["flops"]]
            traced = [flop_name(flop["name"]) for flop in flops]
            if listed != traced:
                first = next(position for position, pair in enumerate(zip(listed, traced)) if pair[0] != pair[1])
                raise BenchError(f"chain {chain['scan_in']}: flop {first} is {listed[first]} in the chain report "
                                 f"and {traced[first]} in the netlist")
        rows.append((port_index(chain["scan_in"], "scan_in"), port_index(chain["scan_out"], "scan_out"),
                     chain["length"], polarity, chain["clock"]))

    lines = [
        "// generated by scripts/scan_shift_sim.py from the netlist and its chain report",
        f"localparam int SCAN_BITS = {scan_bits};",
        f"localparam int CHAINS = {len(rows)};",
        f"localparam int SCAN_IN [CHAINS] = '{{{', '.join(str(row[0]) for row in rows)}}};",
        f"localparam int SCAN_OUT [CHAINS] = '{{{', '.join(str(row[1]) for row in rows)}}};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(row[2]) for row in rows)}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(row[3]) for row in rows)}}};",
        f"localparam int LONGEST = {max(row[2] for row in rows)};",
    ]
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    (out / "scan_dut.svh").write_text("// generated by scripts/scan_shift_sim.py from the netlist's ports\n"
                                      + dut_instance(module) + "\n")
    files = [out / "cells.v", *MACRO_MODELS, Path(options.netlist), ROOT / "tb" / "scan" / "scan_shift_tb.sv"]
    files = [str(path.absolute()) for path in files] + [f"+incdir+{out.absolute()}"]
    (out / "files.f").write_text("\n".join(files) + "\n")

    print(f"scan_shift_sim: {options.netlist}, {len(module['instances'])} instances, {len(cells)} cell models")
    print(f"{'scan in':>8} {'scan out':>9} {'clock':>11} {'flops':>6} {'inverted':>9}")
    for scan_in, scan_out, length, polarity, clock in rows:
        print(f"{scan_in:>8} {scan_out:>9} {clock:>11} {length:>6} {'yes' if polarity else 'no':>9}")
    print(f"scan_shift_sim: bench written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="cell models, chain table and file list for a stitched netlist")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True, help="the layout's chain report (JSON)")
    bench.add_argument("--out", required=True, help="folder for the generated files, under build/")
    bench.add_argument("--top", help="top module; default: the one module that nothing instantiates")
    models = commands.add_parser("models", help="Verilog models of the named cells")
    models.add_argument("cells", nargs="+")
    models.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        target = Path(options.out if options.command == "bench" else options.output).resolve()
        build = (ROOT / "build").resolve()
        if build not in target.parents:
            raise BenchError(f"{target}: generated files go under build/")
        if options.command == "models":
            write_models(set(options.cells), target)
            print(f"scan_shift_sim: {len(options.cells)} cell models written to {options.output}")
        else:
            build_bench(options)
    except (BenchError, NetlistError) as error:
        sys.exit(f"scan_shift_sim: FAIL: {error}")


if __name__ == "__main__":
    main()
