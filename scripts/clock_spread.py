#!/usr/bin/env python3
"""Judge the clock arrival spread at the port and station registers of the flat unit."""

import argparse
import os
import sys

LIMIT_PS = 120.0
WORST_SHOWN = 5


class CheckError(Exception):
    pass


def pairs(values, convert=str):
    result = {}
    for value in values:
        key, _, item = value.partition("=")
        if not key or not item:
            raise CheckError("argument %s is not NAME=VALUE" % value)
        result[key] = convert(item)
    return result


def read_register_list(level, path):
    if not os.path.isfile(path):
        raise CheckError("missing register list %s" % path)
    registers = set()
    lines = 0
    end = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "level" and len(words) == 2:
                if words[1] != level:
                    raise CheckError("%s lists %s, not %s" % (path, words[1], level))
            elif words[0] in ("input", "output") and len(words) == 3:
                registers.add(words[2])
                lines += 1
            elif words[0] == "unregistered" and len(words) == 2:
                raise CheckError("%s: port %s of %s has no port register" % (path, words[1], level))
            elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
                end = int(words[1])
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if end is None or end != lines:
        raise CheckError("%s is cut short (%d entries, end line %s)" % (path, lines, end))
    if not registers:
        raise CheckError("%s lists no port register" % path)
    return registers


def read_arrivals(path):
    if not os.path.isfile(path):
        raise CheckError("missing arrivals %s" % path)
    header = {}
    records = []
    problems = []
    lines = 0
    end = None
    with open(path) as arrivals:
        for number, line in enumerate(arrivals, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("corner", "mode") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "register" and len(words) == 6:
                try:
                    arrival = float(words[5])
                except ValueError:
                    raise CheckError("%s:%d: unparsed arrival: %s" % (path, number, line.strip()))
                records.append({"group": words[1], "instance": words[2], "register": words[3],
                                "clock": words[4], "arrival": arrival})
                lines += 1
            elif words[0] in ("missing", "unclocked") and len(words) == 3:
                problems.append((words[0], words[1], words[2]))
                lines += 1
            elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
                end = int(words[1])
            else:
                raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if "corner" not in header or "mode" not in header:
        raise CheckError("%s has no corner and mode header" % path)
    if end is None or end != lines:
        raise CheckError("%s is cut short (%d entries, end line %s)" % (path, lines, end))
    return header, records, problems


def summary(records):
    arrivals = [record["arrival"] for record in records]
    return min(arrivals), max(arrivals), sum(arrivals) / len(arrivals)


def judge_corner(path, instances, lists, stations, lines):
    header, records, problems = read_arrivals(path)
    corner = header["corner"]
    failures = []
    if header["mode"] != "func":
        failures.append("%s: mode %s, not func" % (path, header["mode"]))
    for kind, instance, register in problems[:WORST_SHOWN]:
        failures.append("%s: %s register %s/%s" % (corner, kind, instance, register))
    if len(problems) > WORST_SHOWN:
        failures.append("%s: %d more registers missing or unclocked" % (corner, len(problems) - WORST_SHOWN))

    # the judged set must hold every listed register of every instance
    judged = [record for record in records if record["group"] in ("port", "station")]
    for instance, level in sorted(instances.items()):
        found = {record["register"] for record in judged if record["instance"] == instance}
        absent = lists[level] - found
        if absent:
            failures.append("%s: %d of %d port registers of %s not timed, such as %s" %
                            (corner, len(absent), len(lists[level]), instance, sorted(absent)[0]))
    for station, count in sorted(stations.items()):
        found = sum(1 for record in judged if record["instance"] == station)
        if found < count:
            failures.append("%s: %d registers timed in %s, %d expected" % (corner, found, station, count))
    if not judged:
        failures.append("%s: no port or station register timed" % corner)
        return corner, failures

    lines.append("corner %s, mode %s, late rise arrival at the clock pin, ps" % (corner, header["mode"]))
    lines.append("  %-8s %-14s %-8s %6s %8s %8s %8s" % ("group", "instance", "clock", "count", "min", "max", "mean"))
    groups = sorted({(record["group"], record["instance"], record["clock"]) for record in records},
                    key=lambda key: (key[0] == "bridge", key[0], key[1], key[2]))
    for group, instance, clock in groups:
        members = [record for record in records
                   if (record["group"], record["instance"], record["clock"]) == (group, instance, clock)]
        low, high, mean = summary(members)
        lines.append("  %-8s %-14s %-8s %6d %8.1f %8.1f %8.1f" %
                     (group, instance, clock, len(members), low, high, mean))

    # each clock of the judged registers is judged apart
    for clock in sorted({record["clock"] for record in judged}):
        members = sorted((record for record in judged if record["clock"] == clock),
                         key=lambda record: record["arrival"])
        low, high, mean = summary(members)
        spread = high - low
        lines.append("  %s: %d registers, spread %.1f ps (%.1f to %.1f, mean %.1f), limit %.0f ps" %
                     (clock, len(members), spread, low, high, mean, LIMIT_PS))
        for label, chosen in (("earliest", members[:WORST_SHOWN]), ("latest", members[-WORST_SHOWN:][::-1])):
            for record in chosen:
                lines.append("    %-8s %8.1f %s/%s" % (label, record["arrival"], record["instance"],
                                                     record["register"]))
        if spread > LIMIT_PS:
            failures.append("%s: %s spread %.1f ps over %.0f ps, from %s/%s to %s/%s" %
                            (corner, clock, spread, LIMIT_PS, members[0]["instance"], members[0]["register"],
                             members[-1]["instance"], members[-1]["register"]))
    lines.append("  bridge registers are shown, not judged")
    lines.append("")
    return corner, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", action="append", default=[], help="LEVEL=FILE port register list")
    parser.add_argument("--instance", action="append", default=[], help="INSTANCE=LEVEL")
    parser.add_argument("--station", action="append", default=[], help="INSTANCE=REGISTER_COUNT")
    parser.add_argument("--arrivals", action="append", default=[], help="arrivals of one corner")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--report", help="summary file")
    args = parser.parse_args()

    lines = []
    try:
        lists = {level: read_register_list(level, path) for level, path in pairs(args.registers).items()}
        instances = pairs(args.instance)
        stations = pairs(args.station, int)
        if not instances or not stations:
            raise CheckError("no partition instance or station named")
        for instance, level in instances.items():
            if level not in lists:
                raise CheckError("no register list for %s (%s)" % (level, instance))
        corners = args.corners.split(",")
        if len(args.arrivals) != len(corners):
            raise CheckError("%d arrival files for the corners %s" % (len(args.arrivals), args.corners))
        lines.append("port registers: %s" % ", ".join("%s %d" % (level, len(registers))
                                                      for level, registers in sorted(lists.items())))
        lines.append("")
        failures = []
        seen = []
        for path in args.arrivals:
            corner, corner_failures = judge_corner(path, instances, lists, stations, lines)
            failures += corner_failures
            seen.append(corner)
        if sorted(seen) != sorted(corners):
            failures.append("corners %s read, %s expected" % (",".join(seen), args.corners))
    except (CheckError, OSError) as error:
        failures = [str(error)]

    for failure in failures:
        lines.append("fail: %s" % failure)
    lines.append("CLOCK SPREAD %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
