#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan flop taken off its chain."""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\(.*?\);", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DRIVER = re.compile(r"^(BUF|HB\d)")


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found[name] = (cell, dict(PIN.findall(body)), match)
    return found


# a buffer added after the earlier netlist that drives scan enables
def late_enable_buffer(text, earlier_path):
    with open(earlier_path) as source:
        earlier = instances(source.read())
    cells = instances(text)
    enables = {pins.get("SE") for cell, pins, _ in cells.values() if cell.startswith("SDFH")}
    late = sorted(name for name, (cell, pins, _) in cells.items()
                  if name not in earlier and DRIVER.match(cell) and pins.get("Y") in enables)
    if not late:
        sys.exit("no buffer of the scan enable is newer than %s" % earlier_path)
    return late[0], cells[late[0]][2], "A"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["link", "enable", "late"], required=True,
                        help="link: SI tied low; enable: SE tied low; late: the input of a scan enable buffer "
                             "that the earlier netlist lacks tied low")
    parser.add_argument("--earlier", help="the earlier netlist of the same level, for --fault late")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    if args.fault == "late":
        if not args.earlier:
            sys.exit("--fault late needs --earlier")
        name, match, pin = late_enable_buffer(text, args.earlier)
        note = "%s is not in %s" % (name, args.earlier)
    else:
        flops = list(FLOP.finditer(text))
        if not flops:
            sys.exit("no scan flops in %s" % args.netlist)

        # the flop halfway down the file
        match = flops[len(flops) // 2]
        name = match.group(1)
        pin = "SI" if args.fault == "link" else "SE"
        note = ""

    body, count = re.subn(r"\.%s\([^)]*\)" % pin, ".%s(1'b0)" % pin, match.group(0))
    if count != 1:
        sys.exit("%s has no %s pin" % (name, pin))

    with open(args.output, "w") as out:
        out.write(text[:match.start()] + body + text[match.end():])
    print("%s: %s of %s tied low" % (args.output, pin, name))
    if note:
        print(note)


if __name__ == "__main__":
    main()
