#!/usr/bin/env python3
"""Checks on the synthesis and place-and-route results written by flow.sh."""

import json
import os
import re
import sys

TARGET_MHZ = 120.0

# products, MULT18X18D, EBR and LUT RAM each unit must map to
# cond_bank: 4 groups x (7 + 8) for the DC and balance words, 72 taps x 5 for the operands
EXPECTED = {
    "cond_bank": {"products": 80, "MULT18X18D": 80, "DP16KD": 0, "TRELLIS_DPR16X4": 420},
    "weight_bank": {"products": 20, "MULT18X18D": 20, "DP16KD": 24, "TRELLIS_DPR16X4": 0},
    "router_bank": {"products": 0, "MULT18X18D": 0, "DP16KD": 0, "TRELLIS_DPR16X4": 0},
}


def stat_counts(path):
    counts = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    return counts


def products(path):
    """Products as the DSP mapper sees them: $mul cells and instantiated
    MULT18X18D blocks (signed 18 x 18 by construction)."""
    with open(path) as f:
        design = json.load(f)
    found = []
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] == "$mul":
                p = cell["parameters"]
                found.append((name, int(p["A_WIDTH"], 2), int(p["B_WIDTH"], 2),
                              int(p["A_SIGNED"], 2), int(p["B_SIGNED"], 2), None))
            elif cell["type"] == "MULT18X18D":
                p = cell["parameters"]
                registered = all(p.get(k, "NONE") == "CLK0"
                                 for k in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK"))
                found.append((name, 18, 18, 1, 1, registered))
    return found


def main():
    out, units = sys.argv[1], sys.argv[2:]
    results = []

    def record(name, ok, detail=""):
        results.append(ok)
        print("{:6s} {:45s} {}".format("PASS" if ok else "FAIL", name, detail))

    for top in units:
        want = EXPECTED[top]

        # PRODUCTS
        try:
            found = products(os.path.join(out, top + ".coarse.json"))
            fits = [f for f in found if f[3] and f[4] and f[1] <= 18 and f[2] <= 18]
            record(top + " products", len(found) == want["products"], "{} $mul".format(len(found)))
            record(top + " products fit 18x18 signed", len(fits) == len(found),
                   ", ".join("{}x{}".format(a, b) for a, b in sorted({(f[1], f[2]) for f in found})))
            blocks = [f for f in found if f[5] is not None]
            record(top + " MULT18X18D use their own registers", all(f[5] for f in blocks),
                   "{} of {} instantiated blocks".format(sum(1 for f in blocks if f[5]), len(blocks)))
        except (OSError, ValueError, KeyError) as error:
            record(top + " products", False, str(error))

        # CELLS AFTER SYNTHESIS
        try:
            counts = stat_counts(os.path.join(out, top + ".stat"))
            for cell in ("MULT18X18D", "DP16KD", "TRELLIS_DPR16X4"):
                record("{} {}".format(top, cell), counts.get(cell, 0) == want[cell],
                       "{} (expected {})".format(counts.get(cell, 0), want[cell]))
            print("       {} LUT4 {}, CCU2C {}, PFUMX {}, FF {}".format(
                top, counts.get("LUT4", 0), counts.get("CCU2C", 0), counts.get("PFUMX", 0),
                counts.get("TRELLIS_FF", 0)))
        except OSError as error:
            record(top + " synthesis statistics", False, str(error))

        # PLACE AND ROUTE
        try:
            with open(os.path.join(out, top + ".pnr.json")) as f:
                report = json.load(f)
            used = {k: v["used"] for k, v in report["utilization"].items() if v["used"]}
            print("       {} placed: {}".format(top, ", ".join("{} {}".format(k, v) for k, v in sorted(used.items()))))
            if not report["fmax"]:
                record(top + " Fmax", False, "no clock in report")
            for clock, fmax in sorted(report["fmax"].items()):
                record("{} Fmax {}".format(top, clock), fmax["achieved"] >= TARGET_MHZ,
                       "{:.2f} MHz".format(fmax["achieved"]))
            for path in report["critical_paths"]:
                if path["from"] == "posedge clk" and path["path"]:
                    first, last = path["path"][0], path["path"][-1]
                    delay = sum(step["delay"] for step in path["path"])
                    print("       {} critical path {:.2f} ns: {}.{} -> {}.{}".format(
                        top, delay, first["from"]["cell"], first["from"]["port"],
                        last["to"]["cell"], last["to"]["port"]))
        except (OSError, ValueError, KeyError) as error:
            record(top + " place and route", False, str(error))

    passed = sum(results)
    failed = len(results) - passed
    print("{} passed, {} failed".format(passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
