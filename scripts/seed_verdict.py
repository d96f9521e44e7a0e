#!/usr/bin/env python3
"""Judge the place-and-route seeds of a release.

    seed_verdict.py --committed N RUN_DIR...

A seed is clean when its make pnr recipe ran to the end (nextpnr without an
allow-fail option, pnr_report.py and marker_skew.py all passed), which leaves
the file clean in its folder, and the result line of its summary.md reads
clean. Prints one line per seed, with the summary's problems for a seed that
is not clean, and exits 1 unless the committed seed and at least one other
are clean. A folder that is missing or has no nextpnr log counts as not run,
never as clean.
"""

import argparse
import os
import re
import sys


def seed_of(folder):
    found = re.search(r"seed(\d+)$", os.path.normpath(folder))
    if not found:
        raise ValueError("%s is not a seed folder (seedN)" % folder)
    return int(found.group(1))


def summary_result(folder):
    """Result line of the folder's summary.md, or None when it predates the nextpnr log."""
    summary, log = os.path.join(folder, "summary.md"), os.path.join(folder, "nextpnr.log")
    if not os.path.isfile(summary) or os.path.getmtime(summary) < os.path.getmtime(log):
        return None
    for line in open(summary):
        if line.startswith("Result: "):
            return line[len("Result: "):].strip()
    return None


def state(folder):
    if not os.path.isfile(os.path.join(folder, "nextpnr.log")):
        return "not run"
    result = summary_result(folder)
    if os.path.isfile(os.path.join(folder, "clean")) and result == "clean":
        return "clean"
    if result is None:
        return "missed or failed (no summary from pnr_report.py)"
    return "missed or failed" + ("" if result == "clean" else " (%s)" % result)


def main(argv):
    parser = argparse.ArgumentParser(description="release verdict over the seeds")
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args(argv)

    try:
        states = {seed_of(folder): state(folder) for folder in args.folders}
    except ValueError as error:
        print("seed_verdict: %s" % error)
        return 2
    for seed, verdict in sorted(states.items()):
        print("seed %d%s: %s" % (seed, " (committed)" if seed == args.committed else "", verdict))

    others = [seed for seed, verdict in states.items() if seed != args.committed and verdict == "clean"]
    committed_clean = states.get(args.committed) == "clean"
    if committed_clean and others:
        print("release seeds: committed seed %d and seed %s clean" % (args.committed, ", ".join(map(str, sorted(others)))))
        return 0
    print("release seeds: not met (committed seed %s, %d other clean)" %
          ("clean" if committed_clean else "not clean", len(others)))
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
