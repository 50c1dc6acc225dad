#!/usr/bin/env python3
# Run record tables from the flat timing and final floorplan logs in build/checks

import argparse
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("checks", help="the folder of check logs, build/checks of a whole run")
parser.add_argument("--run", required=True, help="the run record that the build belongs to")
parser.add_argument("--commit", required=True, help="the commit that the run built")
parser.add_argument("--note", default="", help="a paragraph on how the logs were made, where not by the run itself")
parser.add_argument("--output", help="the file to write, stdout if not given")
args = parser.parse_args()

problems = []

TILES = [f"u_tile_{row}_{column}" for row in range(4) for column in range(4)]
PAIRS = []
for row in range(4):
    for column in range(4):
        if column < 3:
            PAIRS.append((f"u_tile_{row}_{column}", f"u_tile_{row}_{column + 1}"))
        if row < 3:
            PAIRS.append((f"u_tile_{row}_{column}", f"u_tile_{row + 1}_{column}"))
SIDES = {tile: ["west", "north", "east"] + ([] if tile.startswith("u_tile_3_") else ["south"]) for tile in TILES}

NUMBER = r"(-?\d+(?:\.\d+)?)"
ITEM = re.compile(r"^(PASS|FAIL|OPEN) +(\S+) +(.*)$")
ARRIVAL = re.compile(rf"^ +arrival (u_tile_\d_\d) {NUMBER} ps, (u_tile_\d_\d) {NUMBER} ps, spread {NUMBER} ps$")
CHANNEL = re.compile(rf"^ +channel (u_tile_\d_\d) (u_tile_\d_\d) {NUMBER} um$")
VERDICT = re.compile(r"^(FLAT|FLOORPLAN) (PASS|FAIL|PARTIAL)\b.*$")
TOOL_NOTE = re.compile(r"^(Warning \d+: |\[(INFO|WARNING) [A-Z]+-\d+\] )")
TOOL_ERROR = re.compile(r"^(Error\b|\[ERROR )")

# Read one log into its report items, arrivals or channels and verdict. Tool
# messages are passed over, but a tool error or any other line fails.
def read_log(name, kind):
    path = os.path.join(args.checks, name)
    log = {"items": {}, "pairs": {}, "verdict": None, "name": name, "missing": False}
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problems.append(f"{path} is missing or empty")
        log["missing"] = True
        return log
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            where = f"{name}:{number}"
            if not line.strip() or TOOL_NOTE.match(line):
                continue
            if TOOL_ERROR.match(line):
                problems.append(f"{where}: the tool reported an error: {line[:120]}")
                continue
            pair = (ARRIVAL if kind == "flat" else CHANNEL).match(line)
            if pair:
                key = (pair.group(1), pair.group(3) if kind == "flat" else pair.group(2))
                if key in log["pairs"]:
                    problems.append(f"{where}: {key[0]} and {key[1]} twice")
                log["pairs"][key] = pair.groups()
                continue
            item = ITEM.match(line)
            if item:
                if item.group(2) in log["items"]:
                    problems.append(f"{where}: item {item.group(2)} twice")
                log["items"][item.group(2)] = (item.group(1), item.group(3), where)
                continue
            if VERDICT.match(line):
                if log["verdict"]:
                    problems.append(f"{where}: a second verdict")
                log["verdict"] = line
                continue
            problems.append(f"{where}: unparsed line: {line[:120]}")
    if not log["verdict"]:
        problems.append(f"{name} has no verdict, so its run did not finish")
    return log


# The figures of one item, from its text by a pattern with named groups
def figures(log, name, pattern):
    if log["missing"]:
        return None
    if name not in log["items"]:
        problems.append(f"{log['name']} has no item {name}")
        return None
    verdict, text, where = log["items"][name]
    found = re.match(pattern, text)
    if not found:
        problems.append(f"{where}: unparsed {name}: {text[:120]}")
        return None
    return {key: float(value) if re.fullmatch(NUMBER, value) else value
            for key, value in found.groupdict().items() if value is not None}


flat = {corner: read_log(f"flat_{corner}.log", "flat") for corner in ("SS", "FF")}
floorplan = {level: read_log(f"floorplan_{level}.log", "floorplan") for level in ("mma_tile", "khaki_mma")}

for corner, log in flat.items():
    if log["verdict"] and not re.match(rf"FLAT \w+ {corner}\b", log["verdict"]):
        problems.append(f"{log['name']} is not of corner {corner}: {log['verdict']}")
    for name, (verdict, text, where) in log["items"].items():
        if not re.fullmatch(r"(accumulate|operand|inside)/u_tile_\d_\d|arrival_spread|edge/u_tile_\d_\d/\w+", name):
            problems.append(f"{where}: unexpected item {name}: {text[:120]}")
for level, log in floorplan.items():
    if log["verdict"] and not log["verdict"].endswith(f" {level}") and f" {level}:" not in log["verdict"]:
        problems.append(f"{log['name']} is not of level {level}: {log['verdict']}")

# instances
SLACK = rf"setup slack (?P<setup>{NUMBER}) ps"
instances = {}
for tile in TILES:
    row = {}
    for group in ("accumulate", "operand"):
        found = figures(flat["SS"], f"{group}/{tile}", rf"^{SLACK} over \d+ endpoints$")
        row[group] = found["setup"] if found else None
    for corner, side in (("SS", "setup"), ("FF", "hold")):
        found = figures(flat[corner], f"inside/{tile}", rf"^{SLACK}, hold slack (?P<hold>{NUMBER}) ps, from \d+ registers$")
        row[f"inside_{side}"] = found[side] if found else None
        worst = None
        for edge in SIDES[tile]:
            found = figures(flat[corner], f"edge/{tile}/{edge}",
                            rf"^{SLACK}, hold slack (?P<hold>{NUMBER}) ps, with [^;]+$")
            if found and (worst is None or found[side] < worst):
                worst = found[side]
        row[f"edge_{side}"] = worst
    instances[tile] = row

# adjacent pairs
spread_limit = None
for corner, log in flat.items():
    found = figures(log, "arrival_spread", rf"^widest {NUMBER} ps, between .*\(limit (?P<limit>{NUMBER})\)$")
    if found:
        spread_limit = found["limit"]
    for pair in PAIRS if not log["missing"] else []:
        if pair not in log["pairs"]:
            problems.append(f"{log['name']} has no arrival of {pair[0]} and {pair[1]}")
    for pair in log["pairs"]:
        if pair not in PAIRS:
            problems.append(f"{log['name']} has an arrival of {pair[0]} and {pair[1]}, which are not adjacent")

# utilization, outline and channels
utilization = {}
for level, log in floorplan.items():
    utilization[level] = figures(log, "utilization", rf"^(?P<value>{NUMBER})% of a (?P<width>{NUMBER}) x (?P<height>{NUMBER}) "
                                 rf"um core \(target (?P<target>{NUMBER})%, within (?P<tolerance>{NUMBER}) points\)$")
outline = figures(floorplan["mma_tile"], "outline", rf"^(?P<width>{NUMBER}) x (?P<height>{NUMBER}) um, (?P<ratio>{NUMBER}) "
                  rf"to 1 \((?P<low>{NUMBER}) to (?P<high>{NUMBER}), wider than tall\)$")
channel_item = figures(floorplan["khaki_mma"], "tiles/channels", rf"^.*\(limit (?P<limit>{NUMBER})\)$")
channels = floorplan["khaki_mma"]["pairs"]
for pair in PAIRS if not floorplan["khaki_mma"]["missing"] else []:
    if pair not in channels:
        problems.append(f"{floorplan['khaki_mma']['name']} has no channel between {pair[0]} and {pair[1]}")
for pair in channels:
    if pair not in PAIRS:
        problems.append(f"{floorplan['khaki_mma']['name']} has a channel between {pair[0]} and {pair[1]}, which are not adjacent")

if problems:
    for problem in problems:
        print(f"flat_tables: {problem}", file=sys.stderr)
    print(f"TABLES FAIL: {len(problems)} problems", file=sys.stderr)
    sys.exit(1)


# reStructuredText simple tables
def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def slack(value):
    return f"{value:+.1f}"


def spread(value):
    value = float(value)
    text = f"{value:.1f}"
    return f"**{text}**" if value > spread_limit else text


def span(values):
    low, high = min(values), max(values)
    return f"{low:.2f} um" if low == high else f"{low:.2f} to {high:.2f} um"


def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


title = f"Flat timing and floorplan tables of {args.run}"
lines = [
    f".. Generated by scripts/flat_tables.py from the whole run {args.run}, commit {args.commit}.",
    "",
    title,
    "=" * len(title),
    "",
]
lines += paragraph(f"These tables come from the flat timing check at SS and FF and from the floorplan check "
                   f"on the final layouts of both levels, all run on the build of the whole run {args.run} "
                   f"(commit {args.commit}). Their verdicts were:")
lines += ["::", ""]
lines += [f"   {log['verdict']}" for log in (*flat.values(), *floorplan.values())]
lines += [""]
if args.note:
    lines += paragraph(args.note)

heading = "Slack in each instance"
lines += [heading, "-" * len(heading), ""]
lines += paragraph("Setup slack is taken at SS and hold slack at FF, in ps. The edge columns give the "
                   "worst lane over every edge of the instance.")
keys = ["accumulate", "operand", "inside_setup", "inside_hold", "edge_setup", "edge_hold"]
rows = [[tile] + [slack(instances[tile][key]) for key in keys] for tile in TILES]
rows.append(["worst"] + [slack(min(instances[tile][key] for tile in TILES)) for key in keys])
lines += table(["instance", "accumulate", "operand hop", "inside setup", "inside hold", "edge setup", "edge hold"], rows)

heading = "Clock arrival between adjacent tiles"
lines += [heading, "-" * len(heading), ""]
lines += paragraph(f"The spread is the difference of the mean clock arrival at the operand registers "
                   f"of the two tiles, in ps, against a limit of {spread_limit:g} ps. Spreads over the limit "
                   f"are in bold.")
rows = [[f"{first}, {second}", spread(flat["SS"]["pairs"][(first, second)][4]),
         spread(flat["FF"]["pairs"][(first, second)][4])] for first, second in PAIRS]
lines += table(["tiles", "SS", "FF"], rows)

heading = "Utilization, outline and channels"
lines += [heading, "-" * len(heading), ""]
between_columns = [float(width) for (first, second), (_, _, width) in channels.items() if first[:8] == second[:8]]
between_rows = [float(width) for (first, second), (_, _, width) in channels.items() if first[:8] != second[:8]]
tile, top = utilization["mma_tile"], utilization["khaki_mma"]
rows = [
    ["tile utilization", f"{tile['target']:g}%, within {tile['tolerance']:g} points",
     f"{tile['value']:.1f}% of a {tile['width']:.1f} x {tile['height']:.1f} um core"],
    ["top utilization", f"{top['target']:g}%, within {top['tolerance']:g} points",
     f"{top['value']:.1f}% of a {top['width']:.1f} x {top['height']:.1f} um core"],
    ["tile outline", f"{outline['low']:g} to {outline['high']:g}, wider than tall",
     f"{outline['ratio']:.2f} to 1, {outline['width']:.1f} x {outline['height']:.1f} um"],
    ["channels between tile columns", f"at most {channel_item['limit']:g} um",
     f"{span(between_columns)} ({len(between_columns)} channels)"],
    ["channels between tile rows", f"at most {channel_item['limit']:g} um",
     f"{span(between_rows)} ({len(between_rows)} channels)"],
]
lines += table(["figure", "target", "final layout"], rows)

text = "\n".join(lines).rstrip("\n") + "\n"
if args.output:
    with open(args.output, "w") as stream:
        stream.write(text)
else:
    sys.stdout.write(text)
