#!/usr/bin/env python3
"""Utilization of one layout stage, from its DEF, against the floorplan's targets."""

import argparse
import re
import sys

from open_items import listed_keys

# Starting utilization from the specification (section Core size), tolerance
# and ceiling from "Floorplan and placement" (section Floorplan check)
START = 0.62
START_TOLERANCE = 0.01
CEILING = 0.70


class InputError(Exception):
    pass


def read_lef(paths):
    """Class and size of every macro and site in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name, kind = words[1], words[0]
                    entry = {"class": None, "size": None}
                    (masters if kind == "MACRO" else sites)[name] = entry
                elif name is None:
                    continue
                elif words[0] == "CLASS" and entry["class"] is None:
                    entry["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and entry["size"] is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}: {kind} {name}: cannot read '{line.strip()}'")
                    entry["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    if entry["size"] is None or (kind == "MACRO" and entry["class"] is None):
                        raise InputError(f"{path}: {kind} {name} has no size or class")
                    name = None
    return masters, sites


def statements(lines, first):
    """Statements of one DEF section, up to its END line."""
    text = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", first]:
            if text:
                raise InputError(f"section {first} ends inside a statement: {' '.join(text[:6])}")
            return
        text += words
        if text and text[-1] == ";":
            yield text
            text = []
    raise InputError(f"section {first} has no END")


def read_def(path):
    """Units, rows and the master of every component."""
    design = {"dbu": None, "rows": [], "components": []}
    declared = None
    ended = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "ROW":
                match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", " ".join(words))
                if not match:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                site, x, y, count, rows, step, _ = match.groups()
                if int(rows) != 1:
                    raise InputError(f"{path}: row of {rows} rows: '{line.strip()}'")
                design["rows"].append((site, int(x), int(y), int(count), int(step)))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                for statement in statements(lines, "COMPONENTS"):
                    if statement[0] != "-" or len(statement) < 4:
                        raise InputError(f"{path}: cannot read component '{' '.join(statement[:6])}'")
                    design["components"].append(statement[2])
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if design["dbu"] is None or not design["rows"] or declared is None:
        raise InputError(f"{path}: no UNITS, ROW or COMPONENTS")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if len(design["components"]) != declared:
        raise InputError(f"{path}: {len(design['components'])} components where {declared} are declared")
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef", nargs="*", help="technology, cell and macro LEF files")
    parser.add_argument("--start", action="store_true",
                        help="the floorplan stage: also hold it to the starting utilization")
    args = parser.parse_args()

    try:
        if not args.lef:
            raise InputError("no LEF file given")
        masters, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        dbu = design["dbu"]

        # Core: the outline of all rows, whose sites give their width and height
        left = bottom = right = top = None
        for site, x, y, count, step in design["rows"]:
            if site not in sites:
                raise InputError(f"site {site} is in no LEF file")
            width, height = sites[site]["size"]
            if step != round(width * dbu):
                raise InputError(f"a row of site {site} steps {step}, not its width")
            box = (x, y, x + count * step, y + round(height * dbu))
            left = box[0] if left is None else min(left, box[0])
            bottom = box[1] if bottom is None else min(bottom, box[1])
            right = box[2] if right is None else max(right, box[2])
            top = box[3] if top is None else max(top, box[3])
        core_width, core_height = (right - left) / dbu, (top - bottom) / dbu

        # Fill and decaps (LEF class CORE SPACER) are free room; taps are used
        area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
        count = dict.fromkeys(area, 0)
        for master in design["components"]:
            if master not in masters:
                raise InputError(f"master {master} is in no LEF file")
            kind = masters[master]["class"]
            if kind.startswith("BLOCK"):
                group = "macros"
            elif kind == "CORE SPACER":
                group = "fill"
            elif kind == "CORE WELLTAP":
                group = "taps"
            elif kind.startswith("CORE"):
                group = "cells"
            else:
                raise InputError(f"master {master} is of class {kind}")
            width, height = masters[master]["size"]
            area[group] += width * height
            count[group] += 1
    except (OSError, ValueError, IndexError, InputError) as error:
        print(f"check_utilization: {error}")
        print("UTILIZATION FAIL: the layout could not be read")
        return 2

    core = core_width * core_height
    used = (area["cells"] + area["taps"] + area["macros"]) / core
    print(f"{args.def_file}: core {core_width:.2f} x {core_height:.2f} um, {core:.0f} um2")
    for group in ("cells", "taps", "macros", "fill"):
        print(f"  {group:6} {count[group]:7d}  {area[group]:9.1f} um2  {area[group] / core:6.2%}"
              + ("  (free)" if group == "fill" else ""))

    # A miss listed in signoff/pending (utilization_start, utilization_ceiling)
    # is printed but does not fail
    try:
        listed = listed_keys()
    except OSError as error:
        print(f"check_utilization: {error}")
        print("UTILIZATION FAIL: the open items could not be read")
        return 2
    misses = []
    if args.start and abs(used - START) > START_TOLERANCE:
        misses.append(("utilization_start",
                       f"{used:.2%} at the floorplan, target {START:.0%} +- {START_TOLERANCE * 100:.0f} point"))
    if used > CEILING:
        misses.append(("utilization_ceiling", f"{used:.2%}, above the ceiling of {CEILING:.0%}"))
    for key, miss in misses:
        if key in listed:
            print(f"UTILIZATION MISS: {miss} (listed in signoff/pending as {key})")
    failures = [miss for key, miss in misses if key not in listed]
    if failures:
        print(f"UTILIZATION FAIL: {'; '.join(failures)}")
        return 1
    target = f"target {START:.0%} +- {START_TOLERANCE * 100:.0f} point, " if args.start else ""
    print(f"UTILIZATION PASS: {used:.2%} of the core, {target}ceiling {CEILING:.0%}"
          + (", but for the listed misses" if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
