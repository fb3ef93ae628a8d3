#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan flop taken off its chain."""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\(.*?\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["link", "enable"], required=True,
                        help="link: SI tied low; enable: SE tied low")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    flops = list(FLOP.finditer(text))
    if not flops:
        sys.exit("no scan flops in %s" % args.netlist)

    # the flop halfway down the file
    flop = flops[len(flops) // 2]
    pin = "SI" if args.fault == "link" else "SE"
    body, count = re.subn(r"\.%s\([^)]*\)" % pin, ".%s(1'b0)" % pin, flop.group(0))
    if count != 1:
        sys.exit("%s has no %s pin" % (flop.group(1), pin))

    with open(args.output, "w") as out:
        out.write(text[:flop.start()] + body + text[flop.end():])
    print("%s: %s of %s tied low" % (args.output, pin, flop.group(1)))


if __name__ == "__main__":
    main()
