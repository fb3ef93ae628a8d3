#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tkinter

# targets of the specification (Floorplan, Power, Clocks and modes)
TARGETS = {
    "mcr_block": {"utilization": 0.62, "scan_chains": 4},
    "mcr_ingress": {"utilization": 0.64, "scan_chains": 2},
}
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
EDGE_CLEARANCE = 14.0

# what placement may add to the sized core, and how far in um the last flop
# of a chain may lie from its scan-out pin
UTILIZATION_GROWTH = 0.08
SCAN_END_REACH = 25.0

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval("source {%s}" % os.path.abspath(path))

    def get(name):
        return tcl.getvar(name)

    settings = {
        "utilization": float(get("utilization")),
        "macro_halo": float(get("macro_halo")),
        "macros": list(tcl.splitlist(get("macros"))),
        "macro_orientations": list(tcl.splitlist(get("macro_orientations"))),
        "vertical_pin_layers": list(tcl.splitlist(get("vertical_pin_layers"))),
        "horizontal_pin_layers": list(tcl.splitlist(get("horizontal_pin_layers"))),
        "scan_pin_layer": get("scan_pin_layer"),
        "max_routing_layer": get("max_routing_layer"),
        "scan_chains": int(get("scan_chains")),
    }
    sides = tcl.splitlist(get("pin_sides"))
    settings["pin_sides"] = {sides[i]: list(tcl.splitlist(sides[i + 1]))
                             for i in range(0, len(sides), 2)}
    return settings


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    """Statements of the DEF by section, each a list of words."""
    sections = {}
    section = "HEAD"
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not statement and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = "HEAD"
                continue
            if not statement and section == "HEAD" and words[0] in (
                    "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                    "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS"):
                section = words[0]
                continue
            statement.extend(words)
            if statement[-1] == ";":
                sections.setdefault(section, []).append(statement[:-1])
                statement = []
    return sections


def unescape(name):
    return name.replace("\\", "")


class Placed:
    def __init__(self, path):
        self.sections = def_sections(path)
        self.scale = 1000.0
        self.rows = []
        self.die = None
        for words in self.sections.get("HEAD", []):
            if words[0] == "UNITS":
                self.scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.die = [n / self.scale for n in numbers[:4]]
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                self.rows.append((x / self.scale, y / self.scale,
                                  (x + count * step) / self.scale))
        if self.die is None or not self.rows:
            raise ValueError("DEF has no DIEAREA or no ROW")
        self.components = {}
        for words in self.sections.get("COMPONENTS", []):
            name, master = unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    place = (float(words[index + 2]) / self.scale,
                             float(words[index + 3]) / self.scale, words[index + 5])
            self.components[name] = (master, place)
        self.pins = {}
        for words in self.sections.get("PINS", []):
            name = unescape(words[1])
            layer = None
            place = None
            power = "POWER" in words or "GROUND" in words
            for index, word in enumerate(words):
                if word == "LAYER" and layer is None:
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    place = (float(words[index + 2]) / self.scale,
                             float(words[index + 3]) / self.scale)
            self.pins.setdefault(name, []).append((layer, place, power))
        self.nets = {}
        for words in self.sections.get("NETS", []):
            name = unescape(words[1])
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            self.nets[name] = members
        self.special_layers = set()
        for words in self.sections.get("SPECIALNETS", []):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    if words[index + 1] in LAYERS:
                        self.special_layers.add(words[index + 1])


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, item, detail):
        (self.passes if condition else self.failures).append("%s: %s" % (item, detail))


def core_box(placed):
    return (min(r[0] for r in placed.rows), min(r[1] for r in placed.rows),
            max(r[2] for r in placed.rows), max(r[1] for r in placed.rows) + 0.27)


def check_utilization(check, level, settings, placed, sizes):
    target = TARGETS[level]["utilization"]
    check.expect(abs(settings["utilization"] - target) < 1e-6, "utilization setting",
                 "%.3f against the target %.2f" % (settings["utilization"], target))
    area = 0.0
    unknown = set()
    for master, _ in placed.components.values():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    check.expect(not unknown, "cell sizes", "no LEF size for %s" % sorted(unknown)[:5]
                 if unknown else "every master found")
    x0, y0, x1, y1 = core_box(placed)
    utilization = area / ((x1 - x0) * (y1 - y0))
    check.expect(target - 0.01 <= utilization <= target + UTILIZATION_GROWTH, "placed utilization",
                 "%.3f, the core sized at %.2f and at most %.2f grown by placement"
                 % (utilization, target, UTILIZATION_GROWTH))


def check_macros(check, settings, placed, sizes):
    x0, y0, x1, y1 = core_box(placed)
    halo = settings["macro_halo"]
    macros = [(name, master, place) for name, (master, place) in placed.components.items()
              if master in settings["macros"]]
    check.expect(bool(macros), "macros", "%d found" % len(macros))
    for name, master, place in macros:
        if place is None:
            check.expect(False, "macro placed", name)
            continue
        width, height = sizes[master]
        orient = ORIENTATIONS.get(place[2], place[2])
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        left, bottom = place[0], place[1]
        right, top = left + width, bottom + height
        check.expect(orient in settings["macro_orientations"], "macro orientation",
                     "%s %s" % (name, orient))
        for side, gap in (("west", left - x0), ("east", x1 - right),
                          ("south", bottom - y0), ("north", y1 - top)):
            check.expect(gap >= -1e-3 and (gap < halo + 1e-3 or gap >= EDGE_CLEARANCE - 1e-3),
                         "macro edge clearance", "%s %s %.2f um" % (name, side, gap))
        overlaps = [row for row in placed.rows
                    if row[1] < top + halo - 1e-3 and row[1] + 0.27 > bottom - halo + 1e-3
                    and row[0] < right + halo - 1e-3 and row[2] > left - halo + 1e-3]
        check.expect(not overlaps, "macro keep-out", "%s, %d rows inside its %.2f um halo"
                     % (name, len(overlaps), halo))


def pin_side(placed, point):
    x, y = point
    die_x0, die_y0, die_x1, die_y1 = placed.die
    distances = {"left": x - die_x0, "right": die_x1 - x, "bottom": y - die_y0, "top": die_y1 - y}
    return min(distances, key=distances.get)


def check_pins(check, settings, placed):
    layers = {"left": settings["horizontal_pin_layers"], "right": settings["horizontal_pin_layers"],
              "top": settings["vertical_pin_layers"], "bottom": settings["vertical_pin_layers"]}
    misplaced = []
    for name, shapes in sorted(placed.pins.items()):
        for layer, place, power in shapes:
            if power:
                check.expect(layer == SUPPLY_LAYER, "supply pin layer", "%s on %s" % (name, layer))
                continue
            if place is None:
                misplaced.append("%s unplaced" % name)
                continue
            expected = [side for side, patterns in settings["pin_sides"].items()
                        if any(fnmatch.fnmatchcase(name, p.replace("[", "[[]")) for p in patterns)]
            side = pin_side(placed, place)
            allowed = layers[side] + ([settings["scan_pin_layer"]] if name.startswith("scan_") else [])
            if side not in expected:
                misplaced.append("%s on %s, expected %s" % (name, side, expected or "no side"))
            elif layer not in allowed:
                misplaced.append("%s on %s, expected %s" % (name, layer, allowed))
    check.expect(not misplaced, "pin sides and layers",
                 "; ".join(misplaced[:8]) + (" and %d more" % (len(misplaced) - 8) if len(misplaced) > 8 else "")
                 if misplaced else "%d pins" % len(placed.pins))


def check_layers(check, settings, placed):
    check.expect(settings["max_routing_layer"] == TOP_LAYER, "routing layers",
                 "top routing layer %s, target %s" % (settings["max_routing_layer"], TOP_LAYER))
    limit = LAYERS.index(TOP_LAYER)
    used = {layer for shapes in placed.pins.values() for layer, _, _ in shapes if layer}
    used |= placed.special_layers
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > limit)
    check.expect(not above, "layers in use", "above %s: %s" % (TOP_LAYER, above) if above
                 else "pins and supplies on %s" % sorted(used))


def check_scan(check, level, settings, placed):
    chains = TARGETS[level]["scan_chains"]
    check.expect(settings["scan_chains"] == chains, "scan chain setting",
                 "%d against the target %d" % (settings["scan_chains"], chains))
    pins_of = {}
    for net, members in placed.nets.items():
        for member in members:
            pins_of[member] = net
    flops = {name for name, (master, _) in placed.components.items() if master.startswith("SDFH")}
    others = [name for name, (master, _) in placed.components.items()
              if re.match(r"(DFF|DHL|DLL)", master)]
    check.expect(not others, "scan flops", "%d flops without scan" % len(others) if others
                 else "%d scan flops" % len(flops))

    def clock_root(flop):
        net = pins_of.get((flop, "CLK"))
        for _ in range(16):
            if net is None:
                return None
            members = placed.nets[net]
            ports = [pin for inst, pin in members if inst == "PIN"]
            if ports:
                return ports[0]
            gates = [inst for inst, pin in members if pin == "GCLK"]
            if not gates:
                return net
            net = pins_of.get((gates[0], "CLK"))
        return None

    def next_stage(net, end_port):
        """SI pins and the scan-out port reached from a net, through buffers and inverters."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen or current not in placed.nets:
                continue
            seen.add(current)
            for inst, pin in placed.nets[current]:
                if inst == "PIN" and pin == end_port:
                    found.append(("end", pin))
                elif pin == "SI" and inst in flops:
                    found.append(("flop", inst))
                elif pin == "A" and placed.components.get(inst, ("",))[0].startswith(("BUF", "INV")):
                    output = pins_of.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        return found

    stitched = 0
    for chain in range(chains):
        start, end = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        net = pins_of.get(("PIN", start))
        order, roots, problem = [], set(), None
        while net is not None and problem is None:
            found = next_stage(net, end)
            if ("end", end) in found:
                break
            steps = [inst for kind, inst in found if kind == "flop"]
            if len(steps) != 1:
                problem = "%d scan inputs after %s" % (len(steps), order[-1] if order else start)
                break
            flop = steps[0]
            if flop in order:
                problem = "loop at %s" % flop
                break
            order.append(flop)
            roots.add(clock_root(flop))
            net = pins_of.get((flop, "QN"))
        if net is None and problem is None:
            problem = "chain stops after %s" % (order[-1] if order else start)
        check.expect(problem is None and bool(order), "scan chain %d" % chain,
                     problem or "%d flops" % len(order))
        check.expect(len(roots) == 1, "scan chain %d clocks" % chain, "roots %s" % sorted(map(str, roots)))
        stitched += len(order)
        out_pin = placed.pins.get(end, [(None, None, False)])[0][1]
        if order and out_pin:
            _, place = placed.components[order[-1]]
            distance = abs(place[0] - out_pin[0]) + abs(place[1] - out_pin[1])
            check.expect(distance <= SCAN_END_REACH, "scan chain %d end" % chain,
                         "last flop %.1f um from %s" % (distance, end))
    check.expect(stitched == len(flops), "scan coverage", "%d of %d flops in chains" % (stitched, len(flops)))


def read_pending(path, level):
    # rows 'check_floorplan.LEVEL.ITEM reason', ITEM with underscores for spaces
    listed = {}
    prefix = "check_floorplan.%s." % level
    with open(path) as rows:
        for row in rows:
            words = row.split(None, 1)
            if words and words[0].startswith(prefix):
                listed[words[0][len(prefix):]] = words[1].strip() if len(words) > 1 else ""
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", help="rows of open items; a failure listed there is printed as pending")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    level = os.path.basename(args.settings).split(".")[0]
    if level not in TARGETS:
        print("FAIL: no targets for %s" % level)
        return 1
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.platform)
    if not sizes:
        print("FAIL: no LEF in %s" % args.platform)
        return 1
    placed = Placed(args.def_file)

    check = Check()
    check_utilization(check, level, settings, placed, sizes)
    check_macros(check, settings, placed, sizes)
    check_pins(check, settings, placed)
    check_layers(check, settings, placed)
    check_scan(check, level, settings, placed)

    for line in sorted(set(check.passes)):
        print("pass: " + line)
    # A row holds its item to the figure that it gives: its reason must begin
    # with the failure's own text after the item.
    listed = read_pending(args.pending, level) if args.pending else {}
    failures = []
    failed_keys = set()
    for line in check.failures:
        item, _, detail = line.partition(": ")
        key = item.replace(" ", "_")
        failed_keys.add(key)
        if key in listed and listed[key].startswith(detail):
            print("pending: %s (%s)" % (line, listed[key]))
        elif key in listed:
            print("FAIL: %s, but its row gives another figure (%s)" % (line, listed[key]))
            failures.append(line)
        else:
            print("FAIL: " + line)
            failures.append(line)
    for key in sorted(set(listed) - failed_keys):
        print("FAIL: %s passes, but check_floorplan.%s.%s is pending (stale row)" % (key, level, key))
        failures.append(key)
    print("%s: %d checks, %d failed, %d pending" % (level, len(check.passes) + len(check.failures), len(failures),
                                                  len(check.failures) - len(set(failures) & set(check.failures))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
