#!/usr/bin/env python3
"""Count SLVT cells in the routed DEF of every level and of the whole unit."""

import argparse
import os
import re
import sys

LIMIT_PCT = 28.0
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class CheckError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("missing LEF %s" % path)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return classes


def read_components(path):
    if not os.path.isfile(path):
        raise CheckError("missing DEF %s" % path)
    design = None
    declared = None
    components = []
    statement = []
    inside = False
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise CheckError("%s: unreadable COMPONENTS line: %s" % (path, line.strip()))
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 4:
                    raise CheckError("%s: unreadable component: %s" % (path, " ".join(statement)))
                components.append((statement[1], statement[2]))
                statement = []
    if design is None or declared is None:
        raise CheckError("%s: no DESIGN or COMPONENTS section" % path)
    if statement or len(components) != declared:
        raise CheckError("%s: %d components read, %d declared" % (path, len(components), declared))
    return design, components


def count_level(path, classes):
    design, components = read_components(path)
    counts = {"cells": 0, "SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0,
              "fill": 0, "taps": 0, "blocks": {}}
    for name, master in components:
        if master not in classes:
            raise CheckError("%s: master %s of %s is in no LEF" % (path, master, name))
        lef_class = classes[master]
        if lef_class.startswith("BLOCK"):
            counts["blocks"][master] = counts["blocks"].get(master, 0) + 1
        elif lef_class == "CORE SPACER":
            counts["fill"] += 1
        elif lef_class == "CORE WELLTAP":
            counts["taps"] += 1
        elif lef_class in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            match = CELL_NAME.search(master)
            if not match or match.group(1) not in THRESHOLDS:
                raise CheckError("%s: no threshold voltage in the name of %s" % (path, master))
            counts["cells"] += 1
            counts[THRESHOLDS[match.group(1)]] += 1
        else:
            raise CheckError("%s: master %s has LEF class %s" % (path, master, lef_class))
    if counts["cells"] == 0:
        raise CheckError("%s: no standard cells" % path)
    return design, counts


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--partition", action="append", default=[], help="a partition's DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells, macros and partitions")
    parser.add_argument("--report", help="summary file")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
        top, top_counts = count_level(args.top, classes)
        levels = [(top, 1, args.top, top_counts)]
        for path in args.partition:
            design, counts = count_level(path, classes)
            copies = top_counts["blocks"].pop(design, 0)
            if copies == 0:
                raise CheckError("%s: %s is not placed in %s" % (path, design, top))
            levels.append((design, copies, path, counts))
        for master in top_counts["blocks"]:
            if master.startswith("mcr_"):
                raise CheckError("%s: partition %s has no DEF" % (args.top, master))
    except (CheckError, OSError) as error:
        print("SLVT FAIL: %s" % error)
        return 1

    lines = ["%-12s %6s %8s %8s %8s %8s %7s %7s" %
             ("level", "copies", "cells", "SLVT", "LVT", "other", "SLVT%", "taps")]
    unit_cells = unit_slvt = 0
    for design, copies, path, counts in levels:
        other = counts["RVT"] + counts["SRAM"]
        lines.append("%-12s %6d %8d %8d %8d %8d %6.1f%% %7d" %
                     (design, copies, counts["cells"], counts["SLVT"], counts["LVT"], other,
                      share(counts["SLVT"], counts["cells"]), counts["taps"]))
        unit_cells += copies * counts["cells"]
        unit_slvt += copies * counts["SLVT"]
    unit_share = share(unit_slvt, unit_cells)
    lines.append("%-12s %6s %8d %8d %8s %8s %6.1f%%" %
                 ("unit", "", unit_cells, unit_slvt, "", "", unit_share))
    lines.append("")
    lines.append("cells are of LEF class CORE, tie cells included; fill, decap (CORE SPACER), taps (CORE WELLTAP) and macros are not counted")
    for design, copies, path, counts in levels:
        lines.append("%s: %s, %d fill and decap" % (design, path, counts["fill"]))
    for design, copies, path, counts in levels:
        level_share = share(counts["SLVT"], counts["cells"])
        if level_share > LIMIT_PCT:
            lines.append("note: %s alone is at %.1f%%; the limit binds the unit" % (design, level_share))
    verdict = "SLVT PASS" if unit_share <= LIMIT_PCT else "SLVT FAIL"
    lines.append("%s: %.1f%% of the unit's %d cells, limit %.0f%%" %
                 (verdict, unit_share, unit_cells, LIMIT_PCT))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if unit_share <= LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
