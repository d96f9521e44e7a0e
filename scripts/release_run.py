#!/usr/bin/env python3
"""Run every stage of the release and write a table of results and run times.

    release_run.py [--build DIR] [--only STAGE ...]

Stages run as make targets in four chains side by side, each chain one stage
after another: CI with the full alignment sweep and the long sender bench; place and route of both
images followed by the files made from the routed results (bitstreams, flash
image and its simulation, resource summary); the flash update cut after every
command; and unit timing with the scenes, the netlist run and coverage.
Place and route takes eight cores and each other chain one to four. CI runs
in a build folder of its own (DIR/ci), so that its synthesis, scenes and
flash update share no files with the other chains, and the other chains
write to folders of their own. A stage that fails is
recorded and the others go on; the run exits 1 if any stage failed and 2 if
the table cannot be written. The table is DIR/release/stages.md.
"""

import argparse
import concurrent.futures
import datetime
import os
import shutil
import subprocess
import sys
import time

# Each chain is a list of (make target with its settings, build subfolder or None).
CHAINS = [
    [("ci", "ci"), ("align-full", None), ("unit-quicklook-sender-long", None)],
    [("seeds-all", None), ("bitstreams", None), ("flash-image", None), ("flash-image-sim", None),
     ("release-summary", None)],
    [("flash-update-full", None)],
    [("ooc", None), ("full-scenes", None), ("ref-lock", None), ("netlist-smoke", None),
     ("coverage COVERAGE_MIN=90", None)],
]


def run_stage(target, build, log_dir):
    words = target.split()
    log = os.path.join(log_dir, words[0] + ".log")
    os.makedirs(build, exist_ok=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["make", "BUILD=" + build] + words, stdout=handle, stderr=subprocess.STDOUT)
    return target, result.returncode, time.time() - start, log


def run_chain(chain, build, log_dir, wanted):
    rows = []
    for target, folder in chain:
        if wanted and target.split()[0] not in wanted:
            continue
        rows.append(run_stage(target, os.path.join(build, folder) if folder else build, log_dir))
        name, code, seconds, _ = rows[-1]
        print("%-28s %s  %6.0f s" % (name, "pass" if code == 0 else "FAIL (%d)" % code, seconds), flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--min-free-gb", type=float, default=30.0,
                        help="free space the build folder's disk must have at the start")
    args = parser.parse_args()

    # A full run writes about 13 GB, and a disk that fills part way fails every chain at once.
    os.makedirs(args.build, exist_ok=True)
    free_gb = shutil.disk_usage(args.build).free / 1e9
    if free_gb < args.min_free_gb:
        print("release_run: %.1f GB free under %s, %.0f GB needed" % (free_gb, args.build, args.min_free_gb))
        return 2

    log_dir = os.path.join(args.build, "release", "logs")
    os.makedirs(log_dir, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    started = datetime.datetime.now(datetime.timezone.utc)

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CHAINS)) as pool:
        futures = [pool.submit(run_chain, chain, args.build, log_dir, set(args.only)) for chain in CHAINS]
        for future in futures:
            rows.extend(future.result())

    lines = ["Release run of %s%s, started %s UTC" % (commit or "unknown commit",
                                                     " with uncommitted changes" if dirty else "",
                                                     started.strftime("%Y-%m-%d %H:%M")),
             "",
             "| Stage | Result | Run time |",
             "|---|---|---|"]
    for name, code, seconds, _ in rows:
        lines.append("| `make %s` | %s | %d min %02d s |" % (name, "pass" if code == 0 else "fail (exit %d)" % code,
                                                          seconds // 60, seconds % 60))
    try:
        with open(os.path.join(args.build, "release", "stages.md"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print("release_run: %s" % error)
        return 2
    print("\n".join(lines))
    return 1 if any(code for _, code, _, _ in rows) or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
