#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
GROUP_NAMES = {"clock": "clock network", "sequential": "registers", "combinational": "logic and buffers", "macro": "macros"}
TOLERANCE_MW = 0.01


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text()


def figure(report, path, name):
    try:
        value = float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no figure {name}")
    if not math.isfinite(value):
        raise InputError(f"{path}: figure {name} is not a number")
    return value


def read_report(folder):
    path = folder / "report.json"
    try:
        return json.loads(read_text(path)), path
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path} line {number}: unparsable row")
        rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    found = re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', read_text(path), re.M)
    if not found:
        raise InputError(f"{path}: no activity")
    return {name.replace("\\", ""): (float(density), float(duty)) for name, density, duty in found}


def clock_pin_energy(folder, cell):
    # pJ per edge of each clock pin, from the macro's Liberty as the power run read it
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
        if not match:
            continue
        pins = re.findall(r"pin\s*\(\s*(\w*clk)\s*\)\s*\{.*?rise_power.*?values\s*\(\s*\"([\d.]+).*?fall_power.*?values\s*\(\s*\"([\d.]+)",
                          text[match.end():], re.S)
        if not pins:
            return None
        return {pin: (float(rise) + float(fall)) / 2 for pin, rise, fall in pins}
    return None


def macro_mw(root, level):
    added = {}
    for path in (root / "signoff" / f"{level}.limits.toml", root / "signoff" / f"{level}.toml"):
        try:
            table = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
        added |= table.get("power", {}).get("macro_mw", {})
    return added


def cell_class(group, name, cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if group == "macro":
        return f"macro {cell}"
    if group == "clock":
        if base.startswith("ICG"):
            return "clock gates"
        if "balance" in name:
            return "clock balance buffers"
        return "clock tree buffers"
    if group == "sequential":
        return "registers"
    if base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if re.fullmatch(r"repeater\d+", name):
        return "spine repeaters"
    if base.startswith(("BUF", "HB")):
        return "buffers and hold cells"
    if base.startswith("INV"):
        return "inverters"
    return "other logic"


def analyse(root, build, level, levels):
    folder = build / level
    report, report_path = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    log = read_text(folder / "power" / "clocks.log")
    # groups as sign-off formed them: a register keeps its clock pin's power, and the clock group holds only
    # cells whose output carries a clock
    group_of = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M)}
    periods = {float(period) for _, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", log, re.M)}
    if not group_of or not periods:
        raise InputError(f"{folder / 'power' / 'clocks.log'}: no groups or clocks")
    full_rates = {2 / period for period in periods}

    added = macro_mw(root, level)
    for name, (cell, _) in rows.items():
        if "_ASAP7_75t_" not in cell:
            group_of[name] = "macro"
            if cell not in added and cell in levels:
                added[cell] = levels[cell]["power_mw"]

    classes = collections.defaultdict(lambda: {"count": 0, "parts": [0.0, 0.0, 0.0], "mw": 0.0, "added": 0.0, "group": ""})
    groups = collections.Counter()
    parts = [0.0, 0.0, 0.0]
    macros = collections.defaultdict(list)
    clock_cells = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, watts) in rows.items():
        group = group_of.get(name, "combinational")
        key = cell_class(group, name, cell)
        if group == "sequential":
            density = activity.get(name.replace("/", ".") + ".CLK", (0.0, 0.0))[0]
            key += ", clock running" if any(abs(density - rate) < 1e-3 * rate for rate in full_rates) else ", clock gated or stopped"
        extra = added.get(cell, 0.0) if group == "macro" else 0.0
        entry = classes[key]
        entry["group"] = group
        entry["count"] += 1
        entry["mw"] += watts[3] * 1e3 + extra
        entry["added"] += extra
        for index in range(3):
            entry["parts"][index] += watts[index] * 1e3
            parts[index] += watts[index] * 1e3
        groups[group] += watts[3] * 1e3 + extra
        if group == "macro":
            macros[cell].append((name, watts[3] * 1e3, extra))
        if group == "clock":
            clock_cells[(key, cell)][0] += 1
            clock_cells[(key, cell)][1] += watts[3] * 1e3
    for cell in macros:
        if cell not in added:
            raise InputError(f"{level}: no added power known for macro {cell}")

    figures = {name: figure(report, report_path, name) for name in
               ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw")}
    computed = {f"{group}_power_mw": groups[group] for group in GROUPS}
    computed |= {"power_mw": sum(groups.values()), "internal_power_mw": parts[0], "switching_power_mw": parts[1], "leakage_power_mw": parts[2]}
    for name, value in computed.items():
        if abs(value - figures[name]) > TOLERANCE_MW:
            raise InputError(f"{report_path}: {name} is {figures[name]:.3f} mW, the instances give {value:.3f} mW")
    partitions = sum(mw + extra for cell in macros if cell in levels for _, mw, extra in macros[cell])
    clock_pins = {}
    for cell, instances in macros.items():
        energy = clock_pin_energy(folder, cell) if cell not in levels else None
        if energy:
            clock_pins[cell] = [sum(energy[pin] * 1e-12 * activity.get(f"{name}.{pin}", (0.0, 0.0))[0] * 1e3 for pin in energy)
                                for name, _, _ in instances]
    return {"level": level, "power_mw": figures["power_mw"], "own_mw": figures["power_mw"] - partitions, "groups": groups,
            "classes": classes, "macros": macros, "partitions": [cell for cell in macros if cell in levels], "clock_pins": clock_pins, "clock_cells": clock_cells, "folder": folder, "activity": activity}


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def span(values, digits):
    low, high = f"{min(values):.{digits}f}", f"{max(values):.{digits}f}"
    return low if low == high else f"{low} to {high}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}%"


def print_groups(results, runs):
    header = ["Group"]
    for result in results:
        header += [f"{runs[result['level']]} mW", "share"]
        if result["own_mw"] < result["power_mw"]:
            header.append("own cells")
    rows = []
    for group in GROUPS:
        row = [GROUP_NAMES[group]]
        for result in results:
            row += [f"{result['groups'][group]:.2f}", percent(result["groups"][group], result["power_mw"])]
            if result["own_mw"] < result["power_mw"]:
                row.append("" if group == "macro" else percent(result["groups"][group], result["own_mw"]))
        rows.append(row)
    row = ["total"]
    for result in results:
        row += [f"{result['power_mw']:.2f}", "100%"]
        if result["own_mw"] < result["power_mw"]:
            row.append(f"{result['own_mw']:.2f} mW")
    rows.append(row)
    print(table(header, rows))


def print_classes(result, run):
    rows = []
    for key, entry in sorted(result["classes"].items(), key=lambda item: -item[1]["mw"]):
        if entry["mw"] < 0.005 and not key.startswith("macro"):
            continue
        internal, switching, leakage = entry["parts"]
        rows.append([key, entry["count"], f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{entry['added']:.3f}" if entry["added"] else "", f"{entry['mw']:.3f}", "" if entry["group"] == "macro" and entry["count"] and key[6:] in result["partitions"] else percent(entry["mw"], result["own_mw"])])
    print(f"{run} ({result['level']}), classes largest first\n")
    print(table(["Class", "Cells", "Internal", "Switching", "Leakage", "Added", "Total mW", "Share"], rows))


def print_macros(result, run):
    rows = []
    for cell, instances in sorted(result["macros"].items()):
        if cell in result["partitions"]:
            continue
        liberty = [mw for _, mw, _ in instances]
        pins = result["clock_pins"].get(cell)
        clock_pins = span(pins, 3) if pins else ""
        enables = [pin for pin in ("wen_in", "ren_in", "ce_in") if f"{instances[0][0]}.{pin}" in result["activity"]]
        used = sum(1 for name, _, _ in instances if any(result["activity"].get(f"{name}.{pin}", (0, 0))[1] > 0 for pin in enables))
        rows.append([cell, len(instances), f"{used}" if enables else "", clock_pins,
                     span(liberty, 3), f"{instances[0][2]:.2f}", span([mw + instances[0][2] for mw in liberty], 2),
                     f"{sum(liberty) + sum(extra for _, _, extra in instances):.2f}"])
    if not rows:
        return
    print(f"{run} ({result['level']}), macros per instance in mW\n")
    print(table(["Macro", "Count", "Accessed", "Clock pins", "Liberty", "Added", "Instance", "All"], rows))


def print_clock_cells(result, run):
    rows = [[role, cell, count, f"{mw:.3f}"] for (role, cell), (count, mw) in sorted(result["clock_cells"].items(), key=lambda item: -item[1][1])]
    print(f"{run} ({result['level']}), clock network by cell\n")
    print(table(["Role", "Cell", "Count", "mW"], rows))


def print_unit(results, runs):
    by_level = {result["level"]: result for result in results}
    top = next((result for result in results if any(cell in by_level for cell in result["macros"])), None)
    if top is None:
        return
    rows = []
    columns = ("clock", "sequential", "combinational")
    totals = collections.Counter()
    for cell, instances in sorted(top["macros"].items()):
        part = by_level.get(cell)
        if part is None:
            raise InputError(f"{top['level']}: macro {cell} has no run among the levels given")
        sram = sum(entry["mw"] - entry["added"] for entry in part["classes"].values() if entry["group"] == "macro")
        sram_clock = sum(sum(pins) for pins in part["clock_pins"].values())
        sram_added = sum(entry["added"] for entry in part["classes"].values() if entry["group"] == "macro")
        values = [part["groups"][group] for group in columns] + [sram_clock, sram - sram_clock, sram_added]
        count = len(instances)
        rows.append([f"{cell} x {count} ({runs[cell]})"] + [f"{count * value:.1f}" for value in values] + [f"{count * part['power_mw']:.1f}"])
        for name, value in zip(columns + ("sram_clock", "sram", "added"), values):
            totals[name] += count * value
    own = [top["groups"][group] for group in columns]
    rows.append([f"top cells ({runs[top['level']]})"] + [f"{value:.1f}" for value in own] + ["", "", "", f"{sum(own):.1f}"])
    for name, value in zip(columns, own):
        totals[name] += value
    unit = sum(totals.values())
    names = columns + ("sram_clock", "sram", "added")
    rows.append(["unit"] + [f"{totals[name]:.1f}" for name in names] + [f"{unit:.1f}"])
    rows.append(["share"] + [percent(totals[name], unit) for name in names] + ["100%"])
    print("unit by level and group, mW\n")
    print(table(["Level", "Clock", "Registers", "Logic", "SRAM clock pins", "SRAM other", "SRAM added", "Total"], rows))
    if abs(unit - top["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"the levels add up to {unit:.3f} mW, the top's run gives {top['power_mw']:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="Power by group and by cell class from whole sign-off runs.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=RUN", help="for example mcr_block=block_39")
    parser.add_argument("--build", default="build/signoff", help="folder of the runs")
    parser.add_argument("--root", default=".", help="project root, for signoff/*.toml")
    arguments = parser.parse_args()
    root = Path(arguments.root)
    build = Path(arguments.build)
    runs = {}
    for pair in arguments.levels:
        level, _, run = pair.partition("=")
        runs[level] = run or level
    results = []
    done = {}
    try:
        for level in runs:
            result = analyse(root, build, level, done)
            done[level] = result
            results.append(result)
        print_groups(results, runs)
        for result in results:
            print_classes(result, runs[result["level"]])
            print_macros(result, runs[result["level"]])
            print_clock_cells(result, runs[result["level"]])
        print_unit(results, runs)
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
