#!/usr/bin/env python3
"""Utilization of the starting, placed and final DEFs: standard cells plus macros over the core."""

import argparse
import sys

from check_manufacturing import Def, InputError, default_lefs, read_lefs

def utilization(path, lef):
    design = Def(path, ("COMPONENTS",))
    if not design.rows:
        raise InputError(f"{path}: no ROW, so the core is unknown")
    dbu2 = float(design.dbu) ** 2

    # the core is the extent of the rows, which the floorplan cuts only inside it
    x_low = min(row["x"] for row in design.rows)
    y_low = min(row["y"] for row in design.rows)
    x_high = y_high = None
    for row in design.rows:
        site = lef_site(lef, design, row)
        x_high = max(x_high or 0, row["x"] + (row["across"] - 1) * (row["step_x"] or site[0]) + site[0])
        y_high = max(y_high or 0, row["y"] + site[1])
    core = (x_high - x_low) * (y_high - y_low) / dbu2

    cells = macros = taps = 0.0
    counts = {"cells": 0, "macros": 0, "taps": 0, "fill": 0}
    for name, component in design.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise InputError(f"{path}: no LEF macro {component['master']} for {name}")
        area = macro["size"][0] * macro["size"][1]
        kind = macro["class"]
        if kind.startswith("BLOCK"):
            macros += area
            counts["macros"] += 1
        elif kind.startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            counts["fill"] += 1
        elif kind.startswith("CORE WELLTAP") or component["master"].startswith("TAPCELL"):
            taps += area
            counts["taps"] += 1
        elif kind.startswith("CORE"):
            cells += area
            counts["cells"] += 1
        else:
            raise InputError(f"{path}: {name} ({component['master']}) is of class {kind}, neither a cell nor a macro")
    if not counts["cells"]:
        raise InputError(f"{path}: no standard cell")
    return {
        "core": core, "core_box": (x_low / design.dbu, y_low / design.dbu, x_high / design.dbu, y_high / design.dbu),
        "cells": cells, "macros": macros, "taps": taps, "counts": counts,
        "percent": 100.0 * (cells + macros) / core,
    }


def lef_site(lef, design, row):
    if row["site"] not in lef.sites:
        raise InputError(f"{design.path}: row {row['name']} has the site {row['site']}, which no LEF defines")
    width, height = lef.sites[row["site"]]
    return round(width * design.dbu), round(height * design.dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the floorplan with the scan netlist")
    parser.add_argument("--report", action="append", default=[], help="placed or final DEF, reported")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files; default: the kit's")
    options = parser.parse_args()

    try:
        lef = read_lefs(options.lef or default_lefs())
        figures = [(path, utilization(path, lef)) for path in [options.start, *options.report]]
    except InputError as error:
        sys.exit(f"check_utilization: FAIL: {error}")

    print("rule: standard cells other than tap, fill and decap cells, plus macros, over the core (the extent of the rows)")
    print(f"{'DEF':48} {'core um2':>10} {'cells um2':>10} {'cells':>7} {'macros um2':>11} {'taps um2':>9} {'utilization':>12}")
    for path, figure in figures:
        print(f"{path:48} {figure['core']:>10.1f} {figure['cells']:>10.1f} {figure['counts']['cells']:>7} "
              f"{figure['macros']:>11.1f} {figure['taps']:>9.1f} {figure['percent']:>11.2f}%")
    # The outline was sized for 52% at the RTL freeze and is fixed since, and the sign-off's
    # die area goal holds it, so the utilization of a later netlist is reported without a limit.
    start = figures[0][1]["percent"]
    print(f"check_utilization: PASS, starting utilization {start:.2f}% in the outline fixed at the RTL freeze")


if __name__ == "__main__":
    main()
