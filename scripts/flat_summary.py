#!/usr/bin/env python3
"""Judge the flat timing sessions of the unit and write their summary."""

import argparse
import os
import re
import sys

from route_check import END_ROW, FIGURE_TOLERANCE_PS, SLACK_ROW, names_endpoint

CHECKS = {"SS": ["setup", "hold"], "FF": ["hold"]}
SEGMENTS = [
    "pb_in:u_pb_stage1", "u_pb_stage1:u_pb_stage2", "u_pb_stage2:pb_out",
    "e0:u_db_station",
    "u_db_station:u_block0.e2", "u_db_station:u_block1.e2", "u_db_station:u_block2.e2", "u_db_station:u_block3.e2",
    "u_block0.c0:u_cr_station", "u_block1.c0:u_cr_station", "u_block2.c0:u_cr_station", "u_block3.c0:u_cr_station",
    "u_cr_station:c2",
]
PARTS = ["u_ingress", "u_block0", "u_block1", "u_block2", "u_block3"]

# a report's worst slack is printed to 0.1 ps
REPORT_TOLERANCE = 0.051


class Unparsed(Exception):
    pass


def read_figures(folder):
    path = os.path.join(folder, "figures.txt")
    if not os.path.exists(path):
        raise Unparsed("%s is missing" % path)
    figures = {}
    segments = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "segment":
                if len(words) != 6:
                    raise Unparsed("%s: segment line '%s'" % (path, line.strip()))
                segments[(words[1], words[2])] = (float(words[3]), words[4], words[5])
            elif len(words) == 2:
                figures[words[0]] = words[1]
            else:
                raise Unparsed("%s: line '%s'" % (path, line.strip()))
    if figures.get("complete") != "1":
        raise Unparsed("%s ends before the session did" % path)
    return figures, segments


def number(figures, key, folder):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        raise Unparsed("%s: no figure %s" % (folder, key))


def report_worst(path):
    if not os.path.exists(path):
        raise Unparsed("%s is missing" % path)
    with open(path) as text:
        slacks = [float(value) for value in
                  re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", text.read(), re.M)]
    if not slacks:
        raise Unparsed("%s holds no path" % path)
    return min(slacks)


# rows 'flat.mcr_top.CHECK/MODE/CORNER FIGURE ps at ENDPOINT, reason' and
# 'flat.mcr_top.unconstrained/MODE/CORNER N endpoints, reason'
def read_pending(path):
    listed = {}
    with open(path) as rows:
        for row in rows:
            words = row.split(None, 1)
            if not words or not words[0].startswith("flat."):
                continue
            reason = words[1].strip() if len(words) > 1 else ""
            if words[0].startswith("flat.mcr_top.unconstrained/"):
                match = re.match(r"^(\d+) endpoints?\b", reason)
                if not match:
                    raise Unparsed("%s: %s does not begin with its count" % (path, words[0]))
                listed[words[0]] = (int(match.group(1)), None, reason)
            else:
                match = SLACK_ROW.match(reason)
                if not match:
                    raise Unparsed("%s: %s does not begin with 'FIGURE ps at ENDPOINT'" % (path, words[0]))
                listed[words[0]] = (float(match.group(1)), match.group(2), reason)
    return listed


# failing endpoints of a session's endpoint list, which must hold all of them
def failing_endpoints(path, count):
    if not os.path.exists(path):
        raise Unparsed("%s is missing" % path)
    failing = []
    with open(path) as lines:
        for line in lines:
            row = END_ROW.match(line.strip())
            if row and row.group(5) == "VIOLATED":
                failing.append((min(float(row.group(4)), -0.01), row.group(1)))
    if len(failing) < count:
        raise Unparsed("%s lists %d of %d failing endpoints" % (path, len(failing), count))
    return sorted(failing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="session folders, named MODE.CORNER (func.SS)")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    try:
        listed = read_pending(args.pending)
    except Unparsed as error:
        listed = {}
        failures.append("unparsed: %s" % error)
    notes = []
    rows = []
    segment_rows = {}
    part_rows = []
    for folder in args.sessions:
        name = os.path.basename(folder.rstrip("/"))
        mode, _, corner = name.partition(".")
        if corner not in CHECKS:
            failures.append("%s: no such corner %s" % (folder, corner))
            continue
        try:
            figures, segments = read_figures(folder)
            if figures.get("mode") != mode or figures.get("corner") != corner:
                raise Unparsed("%s holds %s %s" % (folder, figures.get("mode"), figures.get("corner")))
            seconds = number(figures, "session_seconds", folder)
            mean = number(figures, "mean_clock_arrival_ps", folder)
            unconstrained = int(number(figures, "unconstrained", folder))
            for check in CHECKS[corner]:
                worst = number(figures, check + "_wns_ps", folder)
                total = number(figures, check + "_tns_ps", folder)
                count = int(number(figures, check + "_violations", folder))
                reported = report_worst(os.path.join(folder, check + ".rpt"))
                if abs(reported - worst) > REPORT_TOLERANCE:
                    raise Unparsed("%s: its report's worst %s slack %.1f differs from %.1f" % (folder, check, reported,
                                                                                              worst))
                key = "flat.mcr_top.%s/%s/%s" % (check, mode, corner)
                failing = failing_endpoints(os.path.join(folder, check + "_endpoints.rpt"), count) if worst < 0 else []
                state = judge(key, failing, listed, failures, notes, "%s slack %.1f ps" % (key, worst))
                rows.append([mode, corner, check, "%.1f" % worst, "%.1f" % total, str(count), str(unconstrained),
                             state])
                parts = [figures.get("part_%s_%s" % (check, part)) for part in PARTS]
                if None in parts:
                    raise Unparsed("%s: no worst %s slack of each partition" % (folder, check))
                part_rows.append([mode, corner, check] + parts)
                if mode == "func":
                    side = "max" if check == "setup" else "min"
                    for segment in SEGMENTS:
                        if (segment, side) not in segments:
                            raise Unparsed("%s: no %s slack of segment %s" % (folder, check, segment))
                        segment_rows.setdefault(segment, {})["%s %s" % (check, corner)] = segments[(segment, side)][0]
            key = "flat.mcr_top.unconstrained/%s/%s" % (mode, corner)
            judge(key, unconstrained, listed, failures, notes, "%s: %d endpoints" % (key, unconstrained))
            notes.append("%s %s: %.0f s, mean clk arrival %.1f ps" % (mode, corner, seconds, mean))
        except Unparsed as error:
            failures.append("unparsed: %s" % error)

    lines = ["flat timing of mcr_top with u_ingress and u_block0 to u_block3, routed netlists and extracted parasitics",
             ""]
    lines += table(["mode", "corner", "check", "worst ps", "total ps", "failing", "unconstrained", "state"], rows)
    lines += ["", "worst slack of the endpoints inside each partition instance (ps)", ""]
    lines += table(["mode", "corner", "check"] + PARTS, part_rows)
    if segment_rows:
        columns = ["setup SS", "hold SS", "hold FF"]
        lines += ["", "bus segments, func (ps)", ""]
        lines += table(["segment"] + columns,
                       [[segment] + ["%.1f" % segment_rows[segment][column] if column in segment_rows[segment] else "-"
                                     for column in columns] for segment in SEGMENTS if segment in segment_rows])
    lines += [""] + notes + ["FAIL: " + failure for failure in failures]
    lines.append("flat timing %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


# A row holds its item to its figure and to the endpoint that it names: a
# count for unconstrained endpoints, else the worst slack within the
# tolerance and every failing endpoint named.
def judge(key, failing, listed, failures, notes, text):
    row = listed.get(key)
    if failing and row:
        figure, named, reason = row
        if named is None:
            problem = "" if failing == figure else "its row gives %d" % figure
        else:
            others = [endpoint for _, endpoint in failing if not names_endpoint(named, endpoint)]
            own = [slack for slack, endpoint in failing if names_endpoint(named, endpoint)]
            if others:
                problem = "%d failing endpoints that its row does not name, first %s" % (len(others), others[0])
            elif abs(own[0] - figure) > FIGURE_TOLERANCE_PS:
                problem = "its row gives %.1f ps at %s" % (figure, named)
            else:
                problem = ""
        if problem:
            failures.append("%s, but %s" % (text, problem))
            return "FAIL"
        notes.append("pending: %s (%s)" % (text, reason))
        return "pending"
    if failing:
        failures.append(text)
        return "FAIL"
    if row:
        failures.append("%s passes, but signoff/pending lists it" % key)
        return "listed"
    return "met"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


if __name__ == "__main__":
    sys.exit(main())
