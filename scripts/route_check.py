#!/usr/bin/env python3

import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "ss": "SS", "fast": "FF", "ff": "FF", "typical": "TT", "tt": "TT"}
ITEM_KINDS = re.compile(r"(route_drc|unrouted|setup/[A-Z]+|hold/[A-Z]+)$")

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class ReportError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ReportError("%s: missing" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


# router drc reports, one "violation type" block each
def drc_violations(path):
    violations = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("violation type:"):
            violations.append([stripped.split(":", 1)[1].strip(), "", ""])
        elif stripped.startswith("srcs:") and violations:
            violations[-1][1] = stripped.split(":", 1)[1].strip()
        elif stripped.startswith("bbox =") and violations:
            violations[-1][2] = stripped.split("=", 1)[1].strip()
        else:
            raise ReportError("%s:%d: line not understood: %s" % (path, number, stripped[:80]))
    return violations


# worst slack for each corner of a timing report
def worst_slacks(path, path_type):
    worst = {}
    paths = 0
    corner = None
    endpoint = None
    kind = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("Startpoint:"):
            corner = None
            kind = None
            endpoint = None
        elif line.startswith("Endpoint:"):
            endpoint = line.split(":", 1)[1].split("(")[0].strip()
        elif line.startswith("Path Type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("Corner:"):
            name = line.split(":", 1)[1].strip()
            corner = CORNERS.get(name.lower(), name.upper())
        else:
            match = SLACK.match(line)
            if not match:
                continue
            if corner is None or endpoint is None:
                raise ReportError("%s:%d: slack without its corner or endpoint" % (path, number))
            if kind != path_type:
                raise ReportError("%s:%d: a %s path in a %s report" % (path, number, kind, path_type))
            slack = float(match.group(1))
            # a miss under 0.05 ps prints as 0.0 or -0.0
            if match.group(2) == "VIOLATED":
                slack = min(slack, -0.01)
            paths += 1
            if corner not in worst or slack < worst[corner][0]:
                worst[corner] = (slack, endpoint)
    if not paths:
        raise ReportError("%s: no timed path" % path)
    return worst


# nets with two or more connections and no wiring at all
def unrouted_nets(path):
    unrouted = []
    nets = None
    statement = []
    in_nets = False
    for line in open_def(path):
        stripped = line.strip()
        if not in_nets:
            if stripped.startswith("NETS "):
                in_nets = True
                nets = 0
            continue
        if stripped.startswith("END NETS"):
            in_nets = False
            break
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            raise ReportError("%s: net statement not understood: %s" % (path, text[:80]))
        nets += 1
        head = text.split(" + ", 1)[0]
        name = head[2:].split()[0]
        connections = CONNECTION.findall(head)
        wired = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
        if len(connections) >= 2 and not wired:
            unrouted.append(name)
    if nets is None:
        raise ReportError("%s: no NETS section" % path)
    if in_nets:
        raise ReportError("%s: NETS section not closed" % path)
    return nets, unrouted


def open_def(path):
    if not os.path.isfile(path):
        raise ReportError("%s: missing" % path)
    return open(path, errors="replace")


def read_pending(path, level):
    rows = {}
    prefix = "flow.%s." % level
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        key = fields[0]
        if not key.startswith(prefix) or not ITEM_KINDS.fullmatch(key[len(prefix):]):
            continue
        if len(fields) < 2 or not fields[1].strip():
            raise ReportError("%s:%d: %s has no reason" % (path, number, key))
        rows[key[len(prefix):]] = fields[1].strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", action="append", default=[], help="router DRC report")
    parser.add_argument("--setup", action="append", default=[], help="final setup report")
    parser.add_argument("--hold", action="append", default=[], help="final hold report")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    if not args.drc or not args.setup or not args.hold:
        print("route check %s: FAIL, a DRC, setup or hold report is not named" % args.level)
        return 1

    failures = []
    try:
        pending = read_pending(args.pending, args.level)

        # router drc
        violations = []
        counts = []
        for path in args.drc:
            found = drc_violations(path)
            counts.append("%d in %s" % (len(found), os.path.basename(path)))
            violations += found
        for kind, sources, box in violations[:10]:
            print("  violation: %s, %s at %s" % (kind, sources, box))

        # worst slack at each corner
        slack_items = {}
        for kind, paths in (("setup", args.setup), ("hold", args.hold)):
            path_type = "max" if kind == "setup" else "min"
            for path in paths:
                for corner, (slack, endpoint) in worst_slacks(path, path_type).items():
                    item = "%s/%s" % (kind, corner)
                    if item not in slack_items or slack < slack_items[item][0]:
                        slack_items[item] = (slack, endpoint, path)

        # wiring
        nets, unrouted = unrouted_nets(args.layout)
        for name in unrouted[:10]:
            print("  unrouted: %s" % name)

        # one run: the final reports and layout are no older than the route
        newest_drc = max(os.path.getmtime(path) for path in args.drc)
        for path in args.setup + args.hold + [args.layout]:
            if os.path.getmtime(path) + 1 < newest_drc:
                print("FAIL   %-10s %s is older than the router's DRC report" % ("run", path))
                failures.append("run")
    except (ReportError, OSError) as error:
        print("route check %s: FAIL, %s" % (args.level, error))
        return 1

    items = {"route_drc": (bool(violations), "router violations: %s" % ", ".join(counts))}
    items["unrouted"] = (bool(unrouted), "%d of %d nets unrouted" % (len(unrouted), nets))
    for item, (slack, endpoint, path) in sorted(slack_items.items()):
        items[item] = (slack < 0, "worst slack %.1f ps at %s (%s)" % (slack, endpoint, os.path.basename(path)))

    # judge each item against the pending list
    key_prefix = "flow.%s." % args.level
    for item, (failing, text) in items.items():
        key = key_prefix + item
        if failing and item in pending:
            print("LISTED %-10s %s, pending as %s" % (item, text, key))
        elif failing:
            print("FAIL   %-10s %s, not listed as %s" % (item, text, key))
            failures.append(item)
        elif item in pending:
            print("FAIL   %-10s %s, but %s is pending (stale row)" % (item, text, key))
            failures.append(item)
        else:
            print("PASS   %-10s %s" % (item, text))
    for item in sorted(set(pending) - set(items)):
        print("FAIL   %-10s not reported, but %s%s is pending (stale row)" % (item, key_prefix, item))
        failures.append(item)

    if failures:
        print("route check %s: FAIL (%d)" % (args.level, len(failures)))
        return 1
    print("route check %s: PASS" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
