#!/usr/bin/env python3
# Manifest of one level's hand-off folder

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("folder")
parser.add_argument("--database", required=True, help="the final database that the views came from")
parser.add_argument("--gds-log", required=True, help="the GDS merge's log")
parser.add_argument("--run", default="", help="the run record of the database")
args = parser.parse_args()
level = args.level


def fail(text):
    print(f"handoff_manifest: {text}", file=sys.stderr)
    sys.exit(1)


for path in (args.folder, args.database, args.gds_log):
    if not os.path.exists(path):
        fail(f"{path} is missing")


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout.strip()


commit = git("rev-parse", "--short", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += " (dirty: with uncommitted changes)"

# Cells that the GDS merge drew from their LEF abstracts
with open(args.gds_log) as log:
    merged = re.search(r"from their abstracts: (.*)", log.read())
abstract_cells = merged.group(1).strip() if merged else ""


def corner(path):
    with open(path) as lib:
        head = lib.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        fail(f"{path} states no nominal voltage or temperature")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def contents(name):
    path = os.path.join(args.folder, name)
    if name == f"{level}.gds":
        return "layout, GDSII, with the routed tile merged in" if level == "khaki_mma" else "layout, GDSII"
    if name == f"{level}.lef":
        return "abstract: signal pins on the die edge, supply pins, obstructions and antenna areas"
    found = re.fullmatch(rf"{level}_(ss|tt|ff)\.lib", name)
    if found:
        return f"timing view at {found.group(1).upper()} ({corner(path)})"
    if name == f"{level}.v":
        if level == "khaki_mma":
            return "routed netlist, which instantiates mma_tile (its netlist is in the tile's hand-off)"
        return "routed netlist"
    if name == f"{level}.spef":
        return "parasitics extracted from the routed database"
    found = re.fullmatch(rf"{level}_([a-z]+)_(ss|tt|ff)\.sdc", name)
    if found:
        return f"constraints of the {found.group(1)} mode at {found.group(2).upper()}, in ps and fF"
    if name == f"{level}.sdc":
        return "constraints of both modes, selected by the environment variable SIGNOFF_MODE (func or shift)"
    if name == "abstract_check.txt":
        return "report of the abstract check against the netlist, DEF and Liberty"
    fail(f"no description for {name}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


names = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST.rst")
rows = [(f"``{name}``", contents(name), f"{os.path.getsize(os.path.join(args.folder, name)):,}",
         digest(os.path.join(args.folder, name))) for name in names]

database = args.database
build_folder = os.path.dirname(database)
if os.path.basename(os.path.realpath(build_folder)) != os.path.basename(build_folder):
    database += f" (build folder {os.path.basename(os.path.realpath(build_folder))})"
written = datetime.datetime.fromtimestamp(os.path.getmtime(args.database), datetime.timezone.utc)
header = ("file", "contents", "bytes", "sha256 (first 16)")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
rule = "  ".join("=" * width for width in widths)

lines = [
    f"{level} hand-off",
    "=" * len(f"{level} hand-off"),
    "",
    f"Commit {commit}. The views come from {database}, written {written:%Y-%m-%d %H:%M} UTC,",
    f"in the run {args.run}." if args.run else "in a run that the hand-off does not name.",
    "",
]
if abstract_cells:
    lines += [f"The platform ships no layout for {abstract_cells.replace(', ', ' and ')}, so the GDS draws them",
              "from their LEF abstracts, with pins and obstructions only.", ""]
lines += [
    rule,
    "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
    rule,
]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule]
with open(os.path.join(args.folder, "MANIFEST.rst"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print(f"handoff_manifest: {len(rows)} files in {os.path.join(args.folder, 'MANIFEST.rst')}")
