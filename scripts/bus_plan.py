#!/usr/bin/env python3
"""Write the bus plan's tables from the routed layouts and flat timing, or hold the document to them."""

import argparse
import csv
import os
import re
import subprocess
import sys

from flat_summary import SEGMENTS, Unparsed, read_figures

LEVELS = ["mcr_top", "mcr_ingress", "mcr_block"]
PARTITIONS = {"u_ingress": "mcr_ingress", "u_block0": "mcr_block", "u_block1": "mcr_block",
              "u_block2": "mcr_block", "u_block3": "mcr_block"}
TOP_STATIONS = {"p1": "u_pb_stage1", "p2": "u_pb_stage2", "e1": "u_db_station", "c1": "u_cr_station"}
PIN_GROUPS = ["pbf_in", "pbf_out", "db_valid", "db_beat", "db_data", "db_enable", "db_subset", "cr_return"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PASSING = ["pb_in:u_pb_stage1", "u_pb_stage1:u_pb_stage2", "u_pb_stage2:pb_out"]

# a figure may differ by this much (um or ps) before the document is out of date
TOLERANCE = 1.0

# Every table follows its label. The source table records the commit, which
# is never compared, since the document is committed after it.
LABELS = ["bus-sources", "bus-partitions", "bus-stations", "bus-pins", "bus-top-wiring",
          "bus-feedthrough-wiring", "bus-slack"]
UNCOMPARED = {"bus-sources": ["commit"]}


class Missing(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path, components=None, nets=None):
    """Placement of the wanted components, and the routed length by layer and the
    connections of the wanted nets. None wants all."""
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    placed = {}
    wiring = {}
    units = 1000.0
    section = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = float(words[3])
            elif head in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and head == "-":
                name = unescape(words[1])
                if (components is None or components(name, words[2])) and "(" in words:
                    at = words.index("(")
                    placed[name] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units,
                                    words[at + 4])
            elif section == "NETS":
                if head == "-":
                    name = unescape(words[1])
                    net = name if nets is None or name in nets else None
                    if net is not None:
                        wiring[net] = {"length": {}, "pins": []}
                        words = words[2:]
                if net is None:
                    continue
                read_net_words(words, wiring[net], units)
    return placed, wiring


def read_net_words(words, record, units):
    index = 0
    routed = record.setdefault("routing", False)
    previous = None
    layer = record.get("layer")
    while index < len(words):
        word = words[index]
        if word == "(" and not routed:
            record["pins"].append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            routed = record["routing"] = True
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if routed and word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if previous is not None:
                length = (abs(x - previous[0]) + abs(y - previous[1])) / units
                record["length"][layer] = record["length"].get(layer, 0.0) + length
            previous = (x, y)
            index = end + 1
            continue
        if routed and word == "RECT":
            index = words.index(")", index) + 1
            previous = None
            continue
        index += 1
    record["layer"] = layer


def read_lef_pins(path, macro):
    """{pin: (layer, x, y)} at each pin shape's centre, and the macro's size."""
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    pins = {}
    size = None
    pin = None
    layer = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and pin not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    if size is None or not pins:
        raise Missing("%s has no macro %s with pins" % (path, macro))
    return pins, size


def segment_nets(flat_dir, setup):
    """{segment: set of (instance or '', net)} from the worst path to each end. The
    report's worst slack must be the session's figure."""
    found = {}
    for segment in SEGMENTS:
        path = os.path.join(flat_dir, "func.SS", "segments", segment.replace(":", "-") + ".rpt")
        if not os.path.exists(path):
            raise Missing("%s is missing" % path)
        with open(path) as text:
            report = text.read()
        slacks = [float(value) for value in
                  re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", report, re.M)]
        if not slacks or segment not in setup:
            raise Missing("%s holds no path, or the session no setup slack" % path)
        if abs(min(slacks) - setup[segment]) > 0.051:
            raise Missing("%s gives %.1f ps, the session %.1f ps" % (path, min(slacks), setup[segment]))
        nets = set()
        for name in re.findall(r"^\s+(\S+) \(net\)$", report, re.M):
            instance, _, local = name.partition("/")
            if instance in PARTITIONS and local:
                nets.add((instance, unescape(local)))
            else:
                nets.add(("", unescape(name)))
        found[segment] = nets
    return found


def segment_title(segment):
    start, end = segment.split(":")
    names = []
    for stage in (start, end):
        if stage in ("e0", "c2"):
            names.append("u_ingress " + stage)
        else:
            names.append(stage.replace(".", " "))
    return "%s to %s" % tuple(names)


def run_names(runs_path, build_dir):
    """The run of each level: the last finished one, and for the top the one whose
    figures match its final layout."""
    with open(runs_path) as text:
        rows = [row for row in csv.DictReader(text) if row["stage"].startswith("finish")]
    names = {}
    for level in LEVELS:
        rows_of_level = [row for row in rows if row["level"] == level]
        if level == "mcr_top":
            figures = {}
            path = os.path.join(build_dir, level, "final_figures.txt")
            if os.path.exists(path):
                with open(path) as text:
                    figures = dict(line.split() for line in text if line.strip())
            worst = float(figures.get("wns_ss_ps", "nan"))
            rows_of_level = [row for row in rows_of_level if row["cells"] == figures.get("cells")
                             and row["wns_ps"] and abs(float(row["wns_ps"]) - worst) < 0.05]
        names[level] = rows_of_level[-1]["run"] if rows_of_level else "not recorded"
    return names


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def generate(build_dir, flat_dir, runs_path):
    tables = {}

    # where each figure comes from
    runs = run_names(runs_path, build_dir)
    here = commit()
    tables["bus-sources"] = [["level", "run", "commit"]] + [[level, runs[level], here] for level in LEVELS]

    # flat timing of the functional mode
    sessions = {}
    for corner in ("SS", "FF"):
        folder = os.path.join(flat_dir, "func." + corner)
        try:
            figures, segments = read_figures(folder)
        except Unparsed as error:
            raise Missing(str(error))
        sessions[corner] = segments
    registers = {}
    path = os.path.join(flat_dir, "func.SS", "registers.txt")
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    with open(path) as text:
        for line in text:
            stage, name = line.split()
            instance, _, local = name.partition("/")
            registers.setdefault((stage, instance), []).append(unescape(local))
    setup = dict((segment, slack[0]) for (segment, side), slack in sessions["SS"].items() if side == "max")
    nets = segment_nets(flat_dir, setup)

    # top layout: partitions, station registers and the nets of every segment
    top_nets = set(name for found in nets.values() for instance, name in found if not instance)
    stations = tuple(name + "." for name in TOP_STATIONS.values())

    def top_component(name, master):
        return master in PARTITIONS.values() or (name.startswith(stations) and master.startswith(("SDF", "DFF")))

    top_placed, top_wiring = read_def(os.path.join(build_dir, "mcr_top", "final.def"), top_component, top_nets)
    missing = sorted(top_nets - set(top_wiring))
    if missing:
        raise Missing("the top layout has no net %s" % missing[0])

    # nets inside the partitions: those the paths name, and the port nets
    # that the top's nets of a segment join
    for segment, found in nets.items():
        for instance, name in list(found):
            if instance:
                continue
            for component, pin in top_wiring[name]["pins"]:
                if component in PARTITIONS:
                    found.add((component, pin))

    lefs = {}
    partition_placed = {}
    partition_wiring = {}
    for master in set(PARTITIONS.values()):
        lefs[master] = read_lef_pins(os.path.join(build_dir, master, master + ".lef"), master)
        wanted_registers = set(name for (stage, instance), names in registers.items()
                               if PARTITIONS.get(instance) == master for name in names)
        wanted_nets = set(name for found in nets.values() for instance, name in found
                          if PARTITIONS.get(instance) == master)
        partition_placed[master], partition_wiring[master] = read_def(
            os.path.join(build_dir, master, "final.def"), lambda name, kind: name in wanted_registers, wanted_nets)
        missing = sorted(wanted_nets - set(partition_wiring[master]))
        if missing:
            raise Missing("the %s layout has no net %s" % (master, missing[0]))
        missing = sorted(wanted_registers - set(partition_placed[master]))
        if missing:
            raise Missing("the %s layout has no register %s" % (master, missing[0]))

    # partition instances
    origins = {}
    rows = [["instance", "partition", "x", "y", "orientation", "width", "height"]]
    for instance in sorted(PARTITIONS):
        if instance not in top_placed:
            raise Missing("the top layout has no instance %s" % instance)
        master, x, y, orientation = top_placed[instance]
        if orientation != "N":
            raise Missing("%s is placed %s, and only N is mapped" % (instance, orientation))
        origins[instance] = (x, y)
        width, height = lefs[master][1]
        rows.append([instance, master, "%.2f" % x, "%.2f" % y, orientation, "%.2f" % width, "%.2f" % height])
    tables["bus-partitions"] = rows

    # stations: registers of each stage, in the top's coordinates
    def box(points):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return ["%d" % len(points), "%.1f" % min(xs), "%.1f" % max(xs), "%.1f" % min(ys), "%.1f" % max(ys)]

    rows = [["bus", "stage", "instance", "registers", "x from", "x to", "y from", "y to"]]
    station_rows = []
    for stage, station in TOP_STATIONS.items():
        points = [(x, y) for name, (master, x, y, orientation) in top_placed.items()
                  if name.startswith(station + ".")]
        if not points:
            raise Missing("the top layout has no registers of %s" % station)
        station_rows.append((stage, station, points))
    for (stage, instance), names in registers.items():
        master = PARTITIONS[instance]
        origin = origins[instance]
        points = [(origin[0] + partition_placed[master][name][1], origin[1] + partition_placed[master][name][2])
                  for name in names]
        station_rows.append((stage, instance, points))
    order = ["p1", "p2", "e0", "e1", "e2", "c0", "c1", "c2"]
    buses = {"p": "passing", "e": "distribution", "c": "credit"}
    for stage, instance, points in sorted(station_rows, key=lambda row: (order.index(row[0]), row[1])):
        rows.append([buses[stage[0]], stage, instance] + box(points))
    missing = [stage for stage in order if stage not in [row[1] for row in rows[1:]]]
    if missing:
        raise Missing("no registers of stage %s" % missing[0])
    tables["bus-stations"] = rows

    # partition pins of the buses, in the partition's own coordinates
    rows = [["partition", "pins", "edge", "layers", "from", "to"]]
    for master in ("mcr_ingress", "mcr_block"):
        pins, (width, height) = lefs[master]
        for group in PIN_GROUPS:
            pattern = re.escape(group) + r"(\[\d+\])?"
            members = {name: shape for name, shape in pins.items() if re.fullmatch(pattern, name)}
            if not members:
                continue
            edges = set(edge_of(x, y, width, height) for layer, x, y in members.values())
            if len(edges) != 1:
                raise Missing("%s pins %s lie on several edges" % (master, group))
            edge = edges.pop()
            along = [y if edge in ("west", "east") else x for layer, x, y in members.values()]
            counts = {}
            for layer, x, y in members.values():
                counts[layer] = counts.get(layer, 0) + 1
            layers = ", ".join("%s %d" % (layer, counts[layer]) for layer in sorted(counts))
            indices = [int(name[name.index("[") + 1:-1]) for name in members if "[" in name]
            label = "%s[%d:%d]" % (group, max(indices), min(indices)) if indices else group
            rows.append([master, label, edge, layers, "%.1f" % min(along), "%.1f" % max(along)])
    tables["bus-pins"] = rows

    # every bit of the passing bus keeps one height and layer through all partitions
    for name in [name for name in lefs["mcr_block"][0] if name.startswith("pbf_in[")]:
        shapes = set()
        for master in ("mcr_ingress", "mcr_block"):
            for side in ("pbf_in", "pbf_out"):
                pin = lefs[master][0].get(name.replace("pbf_in", side))
                shapes.add(None if pin is None else (pin[0], round(pin[2], 3)))
        if len(shapes) != 1 or None in shapes:
            raise Missing("the feedthrough pins of %s differ in height or layer" % name)

    # wiring of each segment in the top, summed over its nets
    rows = [["segment", "nets"] + ROUTING_LAYERS]
    for segment in SEGMENTS:
        names = [name for instance, name in nets[segment] if not instance]
        rows.append([segment_title(segment), "%d" % len(names)] + layer_lengths([top_wiring[name] for name in names]))
    tables["bus-top-wiring"] = rows

    # passing bus wiring inside each partition, one copy
    rows = [["partition", "nets"] + ROUTING_LAYERS]
    for master in ("mcr_ingress", "mcr_block"):
        names = set()
        for segment in PASSING:
            names.update(name for instance, name in nets[segment] if PARTITIONS.get(instance) == master)
        names = sorted(names)
        if not names:
            raise Missing("no passing bus nets inside %s" % master)
        rows.append([master, "%d" % len(names)] + layer_lengths([partition_wiring[master][name] for name in names]))
    tables["bus-feedthrough-wiring"] = rows

    # flat slack of every segment
    rows = [["segment", "setup SS", "hold SS", "hold FF"]]
    for segment in SEGMENTS:
        try:
            values = [sessions["SS"][(segment, "max")][0], sessions["SS"][(segment, "min")][0],
                      sessions["FF"][(segment, "min")][0]]
        except KeyError:
            raise Missing("no flat slack of segment %s" % segment)
        rows.append([segment_title(segment)] + ["%.1f" % value for value in values])
    tables["bus-slack"] = rows
    return tables


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def layer_lengths(records):
    totals = dict((layer, 0.0) for layer in ROUTING_LAYERS)
    for record in records:
        for layer, length in record["length"].items():
            if layer not in totals:
                raise Missing("a bus net is routed on %s" % layer)
            totals[layer] += length
    return ["%.0f" % totals[layer] for layer in ROUTING_LAYERS]


def render(rows):
    widths = [max(8, max(len(row[column]) + 2 for row in rows)) for column in range(len(rows[0]))]
    border = " ".join("=" * (width - 1) for width in widths)
    lines = [border, " ".join(cell.ljust(width - 1) for cell, width in zip(rows[0], widths)).rstrip(), border]
    lines += [" ".join(cell.ljust(width - 1) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [border]


def find_table(lines, label):
    """First and last line of the table after the label."""
    target = ".. _%s:" % label
    if target not in lines:
        raise Missing("the document has no label %s" % label)
    index = lines.index(target) + 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index == len(lines) or not re.fullmatch(r"=+( +=+)*", lines[index]):
        raise Missing("no table follows the label %s" % label)
    first = index
    borders = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)*", lines[index]):
            borders += 1
            if borders == 3:
                return first, index
        index += 1
    raise Missing("the table after the label %s has no end" % label)


def parse_table(lines):
    spans = [match.span() for match in re.finditer(r"=+", lines[0])]
    rows = []
    for line in lines:
        if re.fullmatch(r"=+( +=+)*", line):
            continue
        cells = []
        for number, (start, end) in enumerate(spans):
            stop = len(line) if number == len(spans) - 1 else spans[number + 1][0]
            cells.append(line[start:stop].strip())
        rows.append(cells)
    return rows


def same(written, produced):
    try:
        return abs(float(written) - float(produced)) <= TOLERANCE
    except ValueError:
        return written == produced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--runs", default="runs/runs.csv")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="write the tables into the document")
    action.add_argument("--check", action="store_true", help="fail where the document differs")
    args = parser.parse_args()

    try:
        tables = generate(args.build, args.flat, args.runs)
        with open(args.doc) as text:
            lines = text.read().split("\n")
        differences = []
        for label in LABELS:
            first, last = find_table(lines, label)
            if args.write:
                lines[first:last + 1] = render(tables[label])
                continue
            written = parse_table(lines[first:last + 1])
            produced = tables[label]
            if len(written) != len(produced) or written[0] != produced[0]:
                differences.append("%s: the table has %d rows and header %s, the layout gives %d and %s" % (
                    label, len(written), written[0], len(produced), produced[0]))
                continue
            skip = [produced[0].index(column) for column in UNCOMPARED.get(label, [])]
            for row_written, row_produced in zip(written[1:], produced[1:]):
                for column, (cell_written, cell_produced) in enumerate(zip(row_written, row_produced)):
                    if column not in skip and not same(cell_written, cell_produced):
                        differences.append("%s: %s, %s reads %s, the layout gives %s" % (
                            label, row_produced[0], produced[0][column], cell_written, cell_produced))
    except Missing as error:
        print("FAIL: %s" % error)
        return 1

    if args.write:
        with open(args.doc, "w") as text:
            text.write("\n".join(lines))
        print("bus plan tables written to %s" % args.doc)
        return 0
    for difference in differences:
        print("FAIL: " + difference)
    print("bus plan %s: %d tables, %d figures differ" % ("FAIL" if differences else "PASS", len(LABELS),
                                                          len(differences)))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
