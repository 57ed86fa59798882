#!/usr/bin/env python3
"""Threshold voltage mix of a gate-level netlist, held to the specification's SLVT limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# the specification's limit: SLVT at most 28% of the standard cells
SLVT_LIMIT_PCT = 28.0

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram|fakeregfile)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam", "specify", "defparam", "genvar", "initial", "always", "function", "task"}


class NetlistError(Exception):
    pass


def tokens_of(text, source):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if "`" in text:
        raise NetlistError(f"{source}: compiler directives are not read in a gate-level netlist")
    return TOKEN.findall(text)


def read_netlist(path):
    """Modules of a structural netlist: ports, nets, instances and assigns."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"{path}: cannot read ({error.strerror})")
    tokens = tokens_of(text, path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise NetlistError(f"{path}: expected 'module', found {tokens[index]!r}")
        module, index = read_module(tokens, index + 1, path)
        modules[module["name"]] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_module(tokens, index, path):
    name = plain(tokens[index])
    module = {"name": name, "ports": [], "directions": {}, "ranges": {}, "instances": [], "assigns": []}
    index += 1
    if tokens[index] == "#":
        index = skip_group(tokens, index + 1, path)
    if tokens[index] == "(":
        end = skip_group(tokens, index, path)
        module["ports"] = [plain(word) for word in tokens[index + 1:end - 1] if word not in (",",)]
        index = end
    if tokens[index] != ";":
        raise NetlistError(f"{path}: module {name}: the port list is not closed by ';'")
    index += 1
    while True:
        if index >= len(tokens):
            raise NetlistError(f"{path}: module {name} has no endmodule")
        word = tokens[index]
        if word == "endmodule":
            return module, index + 1
        end = statement_end(tokens, index, path)
        statement = tokens[index:end]
        index = end + 1
        if word in ("input", "output", "inout"):
            declare(module, statement, word)
        elif word == "assign":
            for left, right in split_assign(statement[1:], path, name):
                module["assigns"].append((left, right))
        elif word in KEYWORDS:
            if word in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                declare(module, statement, None)
            elif word not in ("parameter", "localparam", "defparam", "genvar"):
                raise NetlistError(f"{path}: module {name}: '{word}' is not structural")
        else:
            module["instances"].append(read_instance(statement, path, name))


def plain(word):
    return word[1:] if word.startswith("\\") else word


def skip_group(tokens, index, path):
    depth = 0
    while index < len(tokens):
        if tokens[index] in ("(", "{", "["):
            depth += 1
        elif tokens[index] in (")", "}", "]"):
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError(f"{path}: a bracket is not closed")


def statement_end(tokens, index, path):
    while index < len(tokens):
        if tokens[index] == ";":
            return index
        if tokens[index] in ("endmodule", "module"):
            break
        index += 1
    raise NetlistError(f"{path}: a statement is not closed by ';'")


def declare(module, statement, direction):
    words = statement[1:]
    width = None
    if words and words[0] in ("wire", "reg", "logic"):
        words = words[1:]
    if words and words[0] == "[":
        close = words.index("]")
        high, low = int(words[1]), int(words[3])
        width = (high, low)
        words = words[close + 1:]
    for word in words:
        if word == ",":
            continue
        name = plain(word)
        if direction:
            module["directions"][name] = direction
        if width:
            module["ranges"][name] = width


def bits_of(module, name):
    if name in module["ranges"]:
        high, low = module["ranges"][name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_expression(words, path, where):
    """Bits of a connection or assign side, most significant first."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
        elif re.match(r"\d*'", word):
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([\w?]+)", word)
            size = int(match.group(1) or 32)
            digits = match.group(3).replace("_", "").lower()
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            if any(char in "xz?" for char in digits):
                bits += ["x"] * size
            else:
                value = int(digits, base)
                bits += [str((value >> bit) & 1) for bit in range(size - 1, -1, -1)]
            index += 1
        elif index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            bits.append(f"{plain(word)}[{words[index + 2]}]")
            index += 4
        elif index + 1 < len(words) and words[index + 1] == "[":
            raise NetlistError(f"{path}: {where}: part selects are not read")
        elif re.match(r"\\\S+|[A-Za-z_]", word):
            bits.append(plain(word))
            index += 1
        else:
            raise NetlistError(f"{path}: {where}: cannot read {word!r}")
    return bits


def split_assign(words, path, module):
    if "=" not in words:
        raise NetlistError(f"{path}: module {module}: an assign has no '='")
    equal = words.index("=")
    return [(read_expression(words[:equal], path, f"module {module}"),
             read_expression(words[equal + 1:], path, f"module {module}"))]


def read_instance(statement, path, module):
    master = plain(statement[0])
    index = 1
    if statement[index] == "#":
        index = skip_group(statement, index + 1, path)
    name = plain(statement[index])
    index += 1
    if statement[index] == "[":
        raise NetlistError(f"{path}: module {module}: instance arrays are not read ({name})")
    if statement[index] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: module {module}: cannot read the instance {name}")
    body = statement[index + 1:-1]
    pins = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != ".":
            raise NetlistError(f"{path}: module {module}: instance {name} is connected by position")
        pin = plain(body[position + 1])
        if body[position + 2] != "(":
            raise NetlistError(f"{path}: module {module}: instance {name}: cannot read pin {pin}")
        close = skip_group(body, position + 2, path)
        pins[pin] = read_expression(body[position + 3:close - 1], path, f"instance {name} pin {pin}")
        position = close
    return {"master": master, "name": name, "pins": pins}


def top_module(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top}")
        return top
    used = {instance["master"] for module in modules.values() for instance in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops))}: name it")
    return tops[0]


def cell_counts(modules, top, counts=None, factor=1, seen=()):
    counts = Counter() if counts is None else counts
    for instance in modules[top]["instances"]:
        master = instance["master"]
        if master in modules:
            if master in seen:
                raise NetlistError(f"module {master} instantiates itself")
            cell_counts(modules, master, counts, factor, seen + (top,))
        else:
            counts[master] += factor
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist")
    parser.add_argument("--top", help="top module; default: the one module that nothing instantiates")
    options = parser.parse_args()

    try:
        modules = read_netlist(options.netlist)
        top = top_module(modules, options.top)
        counts = cell_counts(modules, top)
    except NetlistError as error:
        sys.exit(f"check_vt_share: FAIL: {error}")

    flavors = Counter()
    physical = macros = 0
    unknown = []
    for master, count in counts.items():
        if MACROS.match(master):
            macros += count
        elif PHYSICAL.match(master):
            physical += count
        elif CELL.match(master):
            flavors[FLAVORS[CELL.match(master).group("flavor")]] += count
        else:
            unknown.append(master)
    if unknown:
        sys.exit(f"check_vt_share: FAIL: {options.netlist}: masters of no known threshold voltage: {', '.join(sorted(unknown))}")
    cells = sum(flavors.values())
    if not cells:
        sys.exit(f"check_vt_share: FAIL: {options.netlist}: no standard cell in {top}")

    share = 100.0 * flavors["SLVT"] / cells
    print(f"check_vt_share: {options.netlist}, top {top}")
    print(f"rule: SLVT cells over all standard cells but tap, fill and decap cells; macros left out")
    print(f"{'flavor':8} {'cells':>8} {'share':>8}")
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"{flavor:8} {flavors[flavor]:>8} {100.0 * flavors[flavor] / cells:>7.2f}%")
    print(f"{'total':8} {cells:>8}   ({physical} tap, fill and decap cells and {macros} macros not counted)")
    if share > SLVT_LIMIT_PCT:
        sys.exit(f"check_vt_share: FAIL: SLVT is {share:.2f}% of the cells, over the limit of {SLVT_LIMIT_PCT:g}%")
    print(f"check_vt_share: PASS, SLVT {share:.2f}% <= {SLVT_LIMIT_PCT:g}%")


if __name__ == "__main__":
    main()
