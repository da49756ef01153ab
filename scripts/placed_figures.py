#!/usr/bin/env python3
# Placed utilization and SLVT share

import argparse
import os
import re
import sys

# cells without logic: taps count as area, fillers and decaps as nothing
PHYSICAL_CLASSES = ("WELLTAP", "SPACER")


def fail(message):
    print(f"FAIL placed_figures: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Sizes and classes of the macros, and the sites' sizes, in um."""
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        with open(path) as stream:
            text = stream.read()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, flags=re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            sizes[name] = (width, height)
            match = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?", body, flags=re.M)
            classes[name] = (match.group(1), match.group(2) or "") if match else ("", "")
    return sizes, classes, sites


def read_def(path, sites):
    """Components by master, and the core as the box around the rows, in um."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    units = None
    rows = []
    components = {}
    unplaced = 0
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "ROW":
                    site = words[2]
                    if site not in sites:
                        fail(f"{path}: row site {site} is in no LEF given")
                    x, y = float(words[3]), float(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11]) if len(words) > 11 else 0.0
                    width, height = sites[site]
                    rows.append((x, y, x + (count_x - 1) * step_x + width * units, y + count_y * height * units))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            master = statement[2]
            components[master] = components.get(master, 0) + 1
            if not {"PLACED", "FIXED", "COVER"} & set(statement):
                unplaced += 1
            statement = []
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not rows:
        fail(f"{path}: no ROW statements")
    if not components:
        fail(f"{path}: no COMPONENTS")
    x1 = min(row[0] for row in rows) / units
    y1 = min(row[1] for row in rows) / units
    x2 = max(row[2] for row in rows) / units
    y2 = max(row[3] for row in rows) / units
    return components, (x1, y1, x2, y2), unplaced


def utilization(path, sizes, classes, sites):
    components, core, unplaced = read_def(path, sites)
    unknown = sorted(master for master in components if master not in sizes)
    if unknown:
        fail(f"{path}: masters in no LEF given: {' '.join(unknown[:5])}")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for master, count in components.items():
        kind, subclass = classes[master]
        width, height = sizes[master]
        if kind == "BLOCK":
            area["macros"] += count * width * height
        elif subclass == "WELLTAP":
            area["taps"] += count * width * height
        elif subclass == "SPACER":
            continue
        else:
            area["cells"] += count * width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return components, area, core, core_area, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--target", type=float, default=46.0, help="starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, percent")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share of cells, percent")
    parser.add_argument("--pending", default="signoff/pending", help="open items; a floorplan:NAME row lists a miss")
    args = parser.parse_args()

    # Read the open items. A failing figure listed there as floorplan:NAME is
    # reported as a listed miss with its reason, and fails nothing.
    listed = {}
    if os.path.exists(args.pending):
        with open(args.pending) as stream:
            for line in stream:
                match = re.match(r"^floorplan:(\S+)\s+(.+)$", line.rstrip("\n"))
                if match:
                    listed[match.group(1)] = match.group(2)

    print(f"placed_figures: reading {len(args.lef)} LEF files")
    sizes, classes, sites = read_lefs(args.lef)
    if not sites:
        fail("no SITE in the LEF files given")
    failed = []

    # starting utilization at the floorplan
    print(f"placed_figures: reading {args.floorplan}")
    _, area, _, core_area, _ = utilization(args.floorplan, sizes, classes, sites)
    start = 100.0 * sum(area.values()) / core_area
    print(f"placed_figures: floorplan {start:.2f}% of {core_area:.0f} um2 (cells {area['cells']:.0f}, "
          f"taps {area['taps']:.0f}, macros {area['macros']:.0f} um2)")
    if abs(start - args.target) > args.tolerance:
        message = f"floorplan sized at {start:.2f}%, not {args.target:g} +- {args.tolerance:g}%"
        if "utilization" in listed:
            print(f"MISS placed_figures: {message} (listed in signoff/pending: {listed['utilization']})")
        else:
            failed.append(message)

    # utilization of the placed design
    print(f"placed_figures: reading {args.placed}")
    components, area, core, core_area, unplaced = utilization(args.placed, sizes, classes, sites)
    placed = 100.0 * sum(area.values()) / core_area
    print(f"placed_figures: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.0f} um2")
    print(f"placed_figures: placed {placed:.2f}% (cells {area['cells']:.0f}, taps {area['taps']:.0f}, "
          f"macros {area['macros']:.0f} um2), {placed - start:+.2f} points since the floorplan")
    if unplaced:
        failed.append(f"{unplaced} components unplaced")

    # SLVT share of the standard cells that carry logic
    counts = {"L": 0, "R": 0, "SL": 0}
    other = 0
    physical = 0
    for master, count in components.items():
        kind, subclass = classes[master]
        if kind == "BLOCK":
            continue
        if subclass in PHYSICAL_CLASSES:
            physical += count
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if match:
            counts[match.group(1)] += count
        else:
            other += count
    if other:
        failed.append(f"{other} standard cells of no known Vt")
    logic = sum(counts.values()) + other
    if logic == 0:
        fail(f"{args.placed}: no standard cells")
    slvt = 100.0 * counts["SL"] / logic
    print(f"placed_figures: {logic} logic cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; "
          f"{physical} taps, fillers and decaps not counted")
    print(f"placed_figures: SLVT {slvt:.2f}% of logic cells, {100.0 * counts['SL'] / (logic + physical):.2f}% "
          f"with taps and fill counted, limit {args.slvt_limit:g}%")
    if slvt > args.slvt_limit:
        failed.append(f"SLVT {slvt:.2f}% of cells, over {args.slvt_limit:g}%")

    figures = (f"floorplan {start:.2f}% (target {args.target:g} +- {args.tolerance:g}), placed {placed:.2f}%, "
               f"SLVT {slvt:.2f}% of {logic} cells (limit {args.slvt_limit:g}%)")
    if failed:
        print(f"FAIL placed_figures: {'; '.join(failed)}; {figures}")
        sys.exit(1)
    missed = " with a listed miss" if abs(start - args.target) > args.tolerance else ""
    print(f"PASS placed_figures: {figures}{missed}")


if __name__ == "__main__":
    main()
