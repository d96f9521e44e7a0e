#!/usr/bin/env python3
"""Fix the sites of listed memories and multipliers in a synthesized netlist.

    place_blocks.py IN_JSON BLOCKS OUT_JSON

BLOCKS has one cell a line, its full name and the site nextpnr-ecp5 names
(X<col>/Y<row>/EBR<n> or X<col>/Y<row>/MULT18_<n>); '#' starts a comment.
Each listed cell gets the BEL attribute, which nextpnr places as given and
never moves. Exits 1, writing nothing, on a line that does not parse, a cell
the netlist does not have or that is not a DP16KD or MULT18X18D, a cell or a
site listed twice, or a site of the wrong kind or off the device's EBR and
multiplier rows. Exits 2 when the netlist cannot be read.
"""

import json
import re
import sys

# EBR and multiplier rows of the LFE5U-85F, and each block's sites from its first column
EBR_ROWS = {22, 46, 70, 82}
MULT_ROWS = {10, 34, 58}
EBR_OFFSETS = {0: 0, 1: 2, 2: 4, 3: 6}
MULT_OFFSETS = {0: 0, 1: 1, 4: 4, 5: 5}
BLOCK_FIRST = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
SITE = re.compile(r"^X(\d+)/Y(\d+)/(EBR|MULT18_)(\d)$")
KIND = {"EBR": "DP16KD", "MULT18_": "MULT18X18D"}


def site_problem(site, cell_type):
    match = SITE.match(site)
    if not match:
        return "site %s does not parse" % site
    col, row, kind, index = int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4))
    if KIND[kind] != cell_type:
        return "site %s is not a %s site" % (site, cell_type)
    rows, offsets = (EBR_ROWS, EBR_OFFSETS) if kind == "EBR" else (MULT_ROWS, MULT_OFFSETS)
    if row not in rows or index not in offsets or col - offsets[index] not in BLOCK_FIRST:
        return "site %s is not on the device" % site
    return None


def read_blocks(path):
    entries, problems = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                problems.append("%s:%d: expected a cell and a site" % (path, number))
                continue
            entries.append((number, words[0], words[1]))
    return entries, problems


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    try:
        with open(argv[1]) as handle:
            netlist = json.load(handle)
        top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    except (OSError, ValueError, StopIteration) as error:
        print("place_blocks: cannot read %s: %s" % (argv[1], error))
        return 2
    cells = {name.lstrip("\\"): cell for name, cell in top["cells"].items()}

    entries, problems = read_blocks(argv[2])
    seen_cells, seen_sites = {}, {}
    for number, name, site in entries:
        where = "%s:%d" % (argv[2], number)
        cell = cells.get(name)
        if cell is None:
            problems.append("%s: no cell %s in the netlist" % (where, name))
            continue
        if cell["type"] not in ("DP16KD", "MULT18X18D"):
            problems.append("%s: %s is a %s" % (where, name, cell["type"]))
            continue
        problem = site_problem(site, cell["type"])
        if problem:
            problems.append("%s: %s" % (where, problem))
        if name in seen_cells:
            problems.append("%s: %s listed again (line %d)" % (where, name, seen_cells[name]))
        if site in seen_sites:
            problems.append("%s: %s given twice (line %d)" % (where, site, seen_sites[site]))
        seen_cells[name] = seen_sites[site] = number
        cell.setdefault("attributes", {})["BEL"] = site

    if problems or not entries:
        for problem in problems or ["%s lists no cell" % argv[2]]:
            print("place_blocks: " + problem)
        return 1
    with open(argv[3], "w") as handle:
        json.dump(netlist, handle)
    print("place_blocks: %d sites fixed" % len(entries))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
