#!/usr/bin/env python3
"""Check the hand-off folder against its sources, add the reports made from the final layouts and write the manifest."""

import argparse
import datetime
import hashlib
import os
import re
import shutil
import sys

VIEWS = {
    "gds": "GDS",
    "lef": "LEF abstract",
    "lib": "Liberty",
    "netlist": "netlist",
    "spef": "SPEF",
    "sdc": "SDC",
    "doc": "document",
    "reports": "timing report",
}
HEAD_BYTES = 1 << 16
GDS_HEADER = b"\x00\x06\x00\x02"


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name):
    """View, level and corner or mode of a file, from its place in the folder."""
    parts = name.split("/")
    if len(parts) < 2 or parts[0] not in VIEWS:
        raise ManifestError("%s: not in a folder of a view (%s)" % (name, ", ".join(VIEWS)))
    view = VIEWS[parts[0]]
    if parts[0] == "doc":
        return view, "unit", ""
    if parts[0] == "reports":
        return view, parts[1] if len(parts) > 2 else "unit", ""
    fields = parts[-1].split(".")
    return view, fields[0], ".".join(fields[1:-1])


def check_content(path, folder, level, qualifier):
    """The first bytes must name the level, so that no view is filed under another's name."""
    with open(path, "rb") as data:
        head = data.read(HEAD_BYTES)
    if not head:
        return "is empty"
    text = head.decode("latin-1")
    expected = {
        "lef": (r"^MACRO\s+%s\s*$" % re.escape(level), "MACRO %s" % level),
        "lib": (r"^library\s*\(\s*%s_%s\s*\)" % (re.escape(level), re.escape(qualifier)),
                "library (%s_%s)" % (level, qualifier)),
        "netlist": (r"^module\s+%s\b" % re.escape(level), "module %s" % level),
        "spef": (r'^\*DESIGN\s+"%s"' % re.escape(level), '*DESIGN "%s"' % level),
        "sdc": (r"^\s*create_clock\b", "create_clock"),
    }
    if folder == "gds":
        if not head.startswith(GDS_HEADER):
            return "has no GDSII header record"
    elif folder in expected:
        pattern, wanted = expected[folder]
        if not re.search(pattern, text, re.MULTILINE):
            return "does not contain %s in its first %d KB" % (wanted, HEAD_BYTES >> 10)
    return None


def stale_reason(source, inputs):
    """Why a report does not describe the current layouts, or None."""
    if not os.path.isfile(source):
        return "its source %s does not exist" % source
    for path in inputs:
        if not os.path.isfile(path):
            return "%s, which it is made from, does not exist" % path
        if os.path.getmtime(path) >= os.path.getmtime(source):
            return "its source %s is older than %s" % (source, path)
    return None


def pair(item):
    name, separator, source = item.partition("=")
    if not separator or not name or not source:
        raise argparse.ArgumentTypeError("want FILE=SOURCE, not %s" % item)
    return name, source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True, help="manifest file, inside the folder")
    parser.add_argument("--report", type=pair, action="append", default=[], metavar="FILE=SOURCE",
                        help="a report whose source must be newer than every --rests-on file")
    parser.add_argument("--rests-on", action="append", default=[], metavar="PATH",
                        help="a file that the reports are made from")
    parser.add_argument("files", type=pair, nargs="+", metavar="FILE=SOURCE",
                        help="a file of the folder and the file it was copied from")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    rows = []
    errors = []
    source_digests = {}
    listed = {name for name, _ in args.files}
    entries = [(name, source, False) for name, source in args.files]
    entries += [(name, source, True) for name, source in args.report]
    for name, source, derived in entries:
        path = os.path.join(args.dir, name)
        try:
            view, level, qualifier = describe(name)
            if derived:
                reason = stale_reason(source, args.rests_on)
                if reason:
                    if os.path.exists(path):
                        os.remove(path)
                    raise ManifestError("%s: stale, since %s" % (name, reason))
                if not os.path.isfile(path) or sha256(path) != sha256(source):
                    os.makedirs(os.path.dirname(path), exist_ok=True)
                    shutil.copyfile(source, path)
            listed.add(name)
            if not os.path.isfile(source):
                raise ManifestError("%s: its source %s is missing" % (name, source))
            if not os.path.isfile(path):
                raise ManifestError("%s is missing (copy of %s)" % (path, source))
            problem = check_content(path, name.split("/")[0], level, qualifier)
            if problem:
                raise ManifestError("%s %s" % (path, problem))
            digest = sha256(path)
            if source not in source_digests:
                source_digests[source] = sha256(source)
            if digest != source_digests[source]:
                raise ManifestError("%s differs from its source %s" % (path, source))
            modified = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
            rows.append((view, level, qualifier or "-", name, source, str(os.path.getsize(path)),
                         modified.strftime("%Y-%m-%d %H:%M"), digest))
        except (ManifestError, OSError) as error:
            errors.append(str(error))

    manifest_name = os.path.relpath(args.out, args.dir)
    for folder, _, names in os.walk(args.dir):
        for file_name in names:
            name = os.path.relpath(os.path.join(folder, file_name), args.dir)
            if name not in listed and name != manifest_name:
                errors.append("%s is in the folder but not listed" % os.path.join(args.dir, name))

    if errors:
        for error in errors:
            print("handoff manifest: %s" % error)
        plural = "" if len(errors) == 1 else "s"
        print("handoff manifest FAIL: %d problem%s, no manifest written" % (len(errors), plural))
        return 1

    header = ("view", "level", "corner/mode", "file", "source", "bytes", "source modified (UTC)", "sha256")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = ["Hand-off views of Ofenpass-MCR, written by scripts/handoff_manifest.py.",
             "Each file had the SHA-256 of its source when this manifest was written.",
             ""]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    with open(args.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("handoff manifest: %d checked, written to %s" % (len(rows), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
