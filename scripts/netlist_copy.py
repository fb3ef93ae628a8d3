#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DECLARATION = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")


def copy(lines, cell_patterns, ports, out):
    """Write lines to out, and return the count of dropped instances by master."""
    dropped = {}
    removed = set()
    in_header = False
    skipping = False
    header = []

    for line in lines:
        # instance of a dropped master, up to its closing ");"
        if skipping:
            if line.rstrip().endswith(");"):
                skipping = False
            continue
        match = INSTANCE.match(line)
        if match and any(pattern.fullmatch(match.group(1)) for pattern in cell_patterns):
            dropped[match.group(1)] = dropped.get(match.group(1), 0) + 1
            skipping = not line.rstrip().endswith(");")
            continue

        # port list of the module header
        if line.startswith("module "):
            in_header = True
            header = [line]
            if line.rstrip().endswith(");"):
                out.write(rewrite_header(header, ports, removed))
                in_header = False
            continue
        if in_header:
            header.append(line)
            if line.rstrip().endswith(");"):
                out.write(rewrite_header(header, ports, removed))
                in_header = False
            continue

        # a removed output stays as a wire of the same width
        match = DECLARATION.match(line)
        if match and match.group(3) in ports:
            out.write("%swire%s%s;\n" % (match.group(1), match.group(2), match.group(3)))
            continue
        out.write(line)

    missing = set(ports) - removed
    if missing:
        raise ValueError("port not in the module header: " + " ".join(sorted(missing)))
    return dropped


def rewrite_header(header, ports, removed):
    text = "".join(header)
    opening = text.index("(")
    closing = text.rindex(")")
    names = [name.strip() for name in text[opening + 1:closing].split(",")]
    kept = []
    for name in names:
        if name in ports:
            removed.add(name)
        else:
            kept.append(name)
    return "%s(%s);\n" % (text[:opening], ",\n    ".join(kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-cells", nargs="*", default=[], help="master name patterns (regular expressions)")
    parser.add_argument("--remove-port", nargs="*", default=[])
    args = parser.parse_args()

    cell_patterns = [re.compile(pattern) for pattern in args.drop_cells]
    with open(args.netlist) as source, open(args.output, "w") as out:
        try:
            dropped = copy(source, cell_patterns, set(args.remove_port), out)
        except ValueError as error:
            print("netlist copy: %s" % error)
            return 1
    for master in sorted(dropped):
        print("dropped %d %s" % (dropped[master], master))
    print("removed ports: %s" % " ".join(args.remove_port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
