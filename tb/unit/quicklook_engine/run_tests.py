#!/usr/bin/env python3
"""Lint ql_engine, run its testbench on the model's lines and require every planted fault to fail."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
import gen_vectors  # noqa: E402

CATEGORY_LINE = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$")
TOP = "ql_engine"


def run(command, log, timeout):
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            f.write("\ntimed out after {} s\n".format(timeout))
            return None
        except OSError as error:
            f.write("\ncannot run {}: {}\n".format(command[0], error))
            return None
    return result.returncode


def categories(log):
    found = {}
    with open(log) as f:
        for line in f:
            match = CATEGORY_LINE.match(line.strip())
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def verdict(code, found):
    """Checks that failed, or None when the run gave no complete summary."""
    if code is None or TOP not in found or any(c not in found for c in gen_vectors.CATEGORIES):
        return None
    if any(found[c][0] + found[c][1] == 0 for c in gen_vectors.CATEGORIES):
        return None
    return sorted(c for c in gen_vectors.CATEGORIES if found[c][1] > 0)


def sources(rtl_dir):
    package = os.path.join(rtl_dir, "ql_pkg.sv")
    rest = sorted(f for f in glob.glob(os.path.join(rtl_dir, "*.sv")) if f != package)
    return [package] + rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "quicklook_engine"))
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl", "quicklook"))
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    began = time.time()

    results = []

    def record(name, ok, detail):
        results.append(ok)
        print("{:6s} {:34s} {}".format("PASS" if ok else "FAIL", name, detail), flush=True)

    files = sources(os.path.abspath(args.rtl_dir))
    missing = [f for f in files if not os.path.exists(f)]
    if missing or not any(os.path.basename(f) == TOP + ".sv" for f in files):
        record("sources", False, "missing " + ", ".join(missing or [TOP + ".sv"]))
        print("{} passed, {} failed".format(sum(results), len(results) - sum(results)))
        return 1

    # LINT
    log = os.path.join(build, "lint.log")
    code = run(["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "rtl", "lint.vlt")] + files +
               ["--top-module", TOP], log, 300)
    record("lint " + TOP, code == 0, log)

    # BUILD
    objects = os.path.join(build, "obj")
    log = os.path.join(build, "build.log")
    code = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "tb_" + TOP, "-Mdir", objects,
                "-o", "tb_" + TOP] + files + [os.path.join(HERE, "tb_ql_engine.sv")], log, 1200)
    binary = os.path.join(objects, "tb_" + TOP)
    record("build tb_" + TOP, code == 0 and os.path.exists(binary), log)
    if code != 0 or not os.path.exists(binary):
        print("{} passed, {} failed".format(sum(results), len(results) - sum(results)))
        return 1

    def simulate(folder, plant):
        generate_log = folder + ".gen.log"
        command = [sys.executable, os.path.join(HERE, "gen_vectors.py"), folder]
        if plant:
            command += ["--plant", plant]
        if run(command, generate_log, 300) != 0:
            return None, generate_log, {}
        log = folder + ".sim.log"
        code = run([binary, "+vectors=" + folder], log, 300)
        return code, log, categories(log)

    # CLEAN RUN
    code, log, found = simulate(os.path.join(build, "clean"), None)
    failing = verdict(code, found)
    total = found.get(TOP)
    record("simulate " + TOP, code == 0 and failing == [],
           "{} ({})".format(log, "{} passed, {} failed".format(*total) if total else "no summary"))

    # PLANTED FAULTS
    # Each must fail the one check named for it and no other.
    for plant, check in sorted(gen_vectors.PLANTS.items()):
        code, log, found = simulate(os.path.join(build, "plant_" + plant), plant)
        failing = verdict(code, found)
        record("plant {} fails {}".format(plant, check), code not in (0, None) and failing == [check],
               "{} (failing checks: {})".format(log, "no summary" if failing is None else ", ".join(failing) or "none"))

    passed = sum(results)
    failed = len(results) - passed
    print("{} passed, {} failed in {:.0f} s".format(passed, failed, time.time() - began))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
