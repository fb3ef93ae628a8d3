#!/usr/bin/env python3

import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "ss": "SS", "fast": "FF", "ff": "FF", "typical": "TT", "tt": "TT"}
ITEM_KINDS = re.compile(r"(route_drc|unrouted|setup/[A-Z]+|hold/[A-Z]+)$")

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# failing endpoint lists, one section for each check and corner
SECTION = re.compile(r"^== (setup|hold) (\S+)$")
END_ROW = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
END_OTHER = re.compile(r"^((max|min)_delay/(setup|hold) group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$")

# A row is held to its figure within this tolerance, both ways.
FIGURE_TOLERANCE_PS = 0.5
SLACK_ROW = re.compile(r"^(-?\d+(?:\.\d+)?) ps at (\S+?)(?:[,;]\s|[,;]?$)")
COUNT_ROW = {"route_drc": re.compile(r"^(\d+) (?:violations?|markers?)\b"),
             "unrouted": re.compile(r"^(\d+) nets?\b")}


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


# failing endpoints of each check and corner, from the flow's lists
def failing_endpoints(path):
    lists = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        section = SECTION.match(stripped)
        if section:
            kind, name = section.groups()
            current = "%s/%s" % (kind, CORNERS.get(name.lower(), name.upper()))
            if current in lists:
                raise ReportError("%s:%d: %s listed twice" % (path, number, current))
            lists[current] = []
            continue
        if not stripped or END_OTHER.match(stripped):
            continue
        row = END_ROW.match(stripped)
        if not row or current is None:
            raise ReportError("%s:%d: line not understood: %s" % (path, number, stripped[:80]))
        slack = float(row.group(4))
        if row.group(5) == "VIOLATED":
            slack = min(slack, -0.01)
            lists[current].append((slack, row.group(1)))
    if not lists:
        raise ReportError("%s: no check and corner listed" % path)
    return lists


# the endpoint a row names: a pin, an instance (any of its pins), or a bus as name[*]
def names_endpoint(named, endpoint):
    if named.endswith("[*]"):
        return re.fullmatch(re.escape(named[:-3]) + r"\[\d+\](/\S+)?", endpoint) is not None
    return endpoint == named or endpoint.startswith(named + "/")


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
        item = key[len(prefix):]
        if len(fields) < 2 or not fields[1].strip():
            raise ReportError("%s:%d: %s has no reason" % (path, number, key))
        reason = fields[1].strip()
        if item in COUNT_ROW:
            match = COUNT_ROW[item].match(reason)
            if not match:
                raise ReportError("%s:%d: %s does not begin with its count" % (path, number, key))
            rows[item] = (int(match.group(1)), None, reason)
        else:
            match = SLACK_ROW.match(reason)
            if not match:
                raise ReportError("%s:%d: %s does not begin with 'FIGURE ps at ENDPOINT'" % (path, number, key))
            rows[item] = (float(match.group(1)), match.group(2), reason)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", action="append", default=[], help="router DRC report")
    parser.add_argument("--setup", action="append", default=[], help="final setup report")
    parser.add_argument("--hold", action="append", default=[], help="final hold report")
    parser.add_argument("--failing", required=True, help="every failing endpoint of each check and corner")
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

        # worst path of each corner, and every failing endpoint
        worst = {}
        for kind, paths in (("setup", args.setup), ("hold", args.hold)):
            path_type = "max" if kind == "setup" else "min"
            for path in paths:
                for corner, (slack, endpoint) in worst_slacks(path, path_type).items():
                    item = "%s/%s" % (kind, corner)
                    if item not in worst or slack < worst[item][0]:
                        worst[item] = (slack, endpoint, path)
        failing = failing_endpoints(args.failing)
        for item, (slack, endpoint, path) in sorted(worst.items()):
            if item not in failing:
                raise ReportError("%s: %s is not listed" % (args.failing, item))
            listed = min(failing[item])[0] if failing[item] else None
            if slack < 0 and (listed is None or abs(listed - slack) > 0.15):
                raise ReportError("%s: worst %s slack %.1f ps in %s is not its worst listed" %
                                  (args.failing, item, slack, os.path.basename(path)))

        # wiring
        nets, unrouted = unrouted_nets(args.layout)
        for name in unrouted[:10]:
            print("  unrouted: %s" % name)

        # one run: the final reports and layout are no older than the route
        newest_drc = max(os.path.getmtime(path) for path in args.drc)
        for path in args.setup + args.hold + [args.failing, args.layout]:
            if os.path.getmtime(path) + 1 < newest_drc:
                print("FAIL   %-10s %s is older than the router's DRC report" % ("run", path))
                failures.append("run")
    except (ReportError, OSError) as error:
        print("route check %s: FAIL, %s" % (args.level, error))
        return 1

    # judge each item against its row
    key_prefix = "flow.%s." % args.level
    items = {"route_drc": (len(violations), "router violations: %s" % ", ".join(counts)),
             "unrouted": (len(unrouted), "%d of %d nets unrouted" % (len(unrouted), nets))}
    for item, (count, text) in items.items():
        key = key_prefix + item
        row = pending.get(item)
        if count and row and row[0] == count:
            print("LISTED %-10s %s, pending as %s" % (item, text, key))
        elif count and row:
            print("FAIL   %-10s %s, but %s gives %d" % (item, text, key, row[0]))
            failures.append(item)
        elif count:
            print("FAIL   %-10s %s, not listed as %s" % (item, text, key))
            failures.append(item)
        elif row:
            print("FAIL   %-10s %s, but %s is pending (stale row)" % (item, text, key))
            failures.append(item)
        else:
            print("PASS   %-10s %s" % (item, text))

    for item in sorted(failing):
        key = key_prefix + item
        endpoints = sorted(failing[item])
        row = pending.get(item)
        if not endpoints:
            if row:
                print("FAIL   %-10s no failing endpoint, but %s is pending (stale row)" % (item, key))
                failures.append(item)
            else:
                print("PASS   %-10s no failing endpoint" % item)
            continue
        text = "worst slack %.1f ps at %s, %d failing endpoints" % (endpoints[0][0], endpoints[0][1], len(endpoints))
        if not row:
            print("FAIL   %-10s %s, not listed as %s" % (item, text, key))
            failures.append(item)
            continue
        figure, named, _ = row
        others = [(slack, endpoint) for slack, endpoint in endpoints if not names_endpoint(named, endpoint)]
        own = [(slack, endpoint) for slack, endpoint in endpoints if names_endpoint(named, endpoint)]
        if others:
            print("FAIL   %-10s %d failing endpoints that %s does not name, worst %.1f ps at %s" %
                  (item, len(others), key, others[0][0], others[0][1]))
            failures.append(item)
        if own and own[0][0] < figure - FIGURE_TOLERANCE_PS:
            print("FAIL   %-10s %.1f ps at %s, more than %.1f ps past the figure of %s (%.1f ps)" %
                  (item, own[0][0], own[0][1], FIGURE_TOLERANCE_PS, key, figure))
            failures.append(item)
        elif own and own[0][0] > figure + FIGURE_TOLERANCE_PS:
            print("FAIL   %-10s %.1f ps at %s, but %s gives %.1f ps (stale figure)" %
                  (item, own[0][0], own[0][1], key, figure))
            failures.append(item)
        elif not own:
            print("FAIL   %-10s nothing fails at %s, but %s is pending (stale row)" % (item, named, key))
            failures.append(item)
        elif not others:
            print("LISTED %-10s %s, pending as %s (%.1f ps at %s)" % (item, text, key, figure, named))
    for item in sorted(set(pending) - set(items) - set(failing)):
        print("FAIL   %-10s not reported, but %s%s is pending (stale row)" % (item, key_prefix, item))
        failures.append(item)

    if failures:
        print("route check %s: FAIL (%d)" % (args.level, len(failures)))
        return 1
    print("route check %s: PASS" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
