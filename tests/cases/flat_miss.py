#!/usr/bin/env python3
"""Copy a flat timing session folder and plant one setup miss in it."""

import argparse
import os
import re
import shutil


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("session")
    parser.add_argument("output")
    parser.add_argument("--endpoint", required=True, help="pin of the miss")
    parser.add_argument("--slack", type=float, required=True)
    args = parser.parse_args()

    shutil.rmtree(args.output, ignore_errors=True)
    shutil.copytree(args.session, args.output)

    # figures
    path = os.path.join(args.output, "figures.txt")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"^setup_wns_ps \S+$", "setup_wns_ps %.1f" % args.slack, text, flags=re.M)
    text = re.sub(r"^setup_tns_ps \S+$", "setup_tns_ps %.1f" % args.slack, text, flags=re.M)
    text = re.sub(r"^setup_violations \S+$", "setup_violations 1", text, flags=re.M)
    with open(path, "w") as out:
        out.write(text)

    # worst path report
    path = os.path.join(args.output, "setup.rpt")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"^(\s*)-?\d+\.\d+(\s+slack) \((MET|VIOLATED)\)", r"\g<1>%.1f\2 (VIOLATED)" % args.slack, text,
                  count=1, flags=re.M)
    with open(path, "w") as out:
        out.write(text)

    # endpoint list
    path = os.path.join(args.output, "setup_endpoints.rpt")
    with open(path) as source:
        lines = source.read().splitlines()
    dashes = next(i for i, line in enumerate(lines) if line.startswith("---"))
    lines.insert(dashes + 1, "%s (SDFHx1_ASAP7_75t_L) %10.1f %10.1f %8.1f (VIOLATED)" %
                 (args.endpoint, 500.0, 500.0 - args.slack, args.slack))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%s: setup miss of %.1f ps at %s" % (args.output, args.slack, args.endpoint))


if __name__ == "__main__":
    main()
