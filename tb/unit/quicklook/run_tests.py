#!/usr/bin/env python3
"""Lint and simulate ql_decimator against the model, then run each planted fault, which must be caught."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
import gen_decimator  # noqa: E402

PACKAGES = ["rtl/pkg/sar_pkg.sv", "rtl/quicklook/ql_pkg.sv"]
LIBRARIES = ["rtl/quicklook", "rtl/dsp"]
SUMMARY = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$")
FAILED = re.compile(r"^FAILED (\w+) (\w+) (\d+)$")

# LISTED MISSES
# (check, case) pairs that fail on the RTL as it stands, with the reason. A clean run must fail
# exactly these; once one passes it is taken off the list.
LISTED = {}


# RTL FAULTS
# (original text in ql_decimator, faulty text); with --mutants each must fail the clean vectors.
MUTANTS = [
    ("{2'd2, 2'd1}: return  18'sd2029;", "{2'd2, 2'd1}: return  18'sd2028;"),
    ("(token_3.shift ? s34_t'(34'sd32768) : acc_i[3])", "(token_3.shift ? s34_t'(34'sd32767) : acc_i[3])"),
    ("size_bits | magnitude(buf_re) | magnitude(buf_im)", "size_bits | magnitude(buf_re)"),
    ("wire take         = line_header && in_free;", "wire take         = line_header;"),
    ("line_info.line_start   <= info[info_rd].line_start;", "line_info.line_start   <= '0;"),
]


def run(command, log, timeout):
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            f.write("\ntimed out after {} s\n".format(timeout))
            return None
    return result.returncode


def outcome(log):
    """Check summaries and the failing (check, case) pairs of one simulation log."""
    summaries = {}
    failing = {}
    with open(log) as f:
        for line in f:
            line = line.strip()
            match = SUMMARY.match(line)
            if match:
                summaries[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            match = FAILED.match(line)
            if match:
                failing[(match.group(1), match.group(2))] = int(match.group(3))
    return summaries, failing


def describe(failing):
    return ", ".join("{} {} x{}".format(check, case, count) for (check, case), count in sorted(failing.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="/var/cache/sweepsar/quicklook/tests")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "quicklook", "ql_decimator.sv"),
                        help="another copy of the unit, for example one with a seeded fault")
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    begin = time.time()
    results = []

    def record(name, ok, detail):
        results.append(ok)
        print("{:6s} {:34s} {}".format("PASS" if ok else "FAIL", name, detail), flush=True)

    rtl = os.path.abspath(args.rtl)
    if not os.path.exists(rtl):
        record("ql_decimator source", False, rtl + " is missing")
        print("0 passed, 1 failed")
        return 1
    packages = [os.path.join(ROOT, p) for p in PACKAGES]
    libraries = [part for p in LIBRARIES for part in ("-y", os.path.join(ROOT, p))]

    # LINT
    log = os.path.join(build, "lint.log")
    code = run(["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "rtl", "lint.vlt")] + packages + libraries +
               [rtl, "--top-module", "ql_decimator"], log, 300)
    record("lint ql_decimator", code == 0, log)

    # BUILD
    objects = os.path.join(build, "obj")
    log = os.path.join(build, "build.log")
    code = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "tb_ql_decimator", "-Mdir", objects, "-o", "tb_ql_decimator"] + packages + libraries +
               [rtl, os.path.join(HERE, "tb_ql_decimator.sv")], log, 1200)
    binary = os.path.join(objects, "tb_ql_decimator")
    record("build tb_ql_decimator", code == 0 and os.path.exists(binary), log)
    if code != 0:
        print("{} passed, {} failed".format(sum(results), len(results) - sum(results)))
        return 1

    def simulate(name, corrupt):
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        command = [sys.executable, os.path.join(HERE, "gen_decimator.py"), folder, "--seed", str(args.seed)]
        if corrupt:
            command += ["--corrupt", corrupt]
        if run(command, folder + ".gen.log", 300) != 0:
            return None, folder + ".gen.log", {}, {}
        log = folder + ".sim.log"
        code = run([binary, "+stim={}/stim.txt".format(folder), "+expected={}/expected.txt".format(folder)], log, 300)
        summaries, failing = outcome(log)
        return code, log, summaries, failing

    # CLEAN RUN
    code, log, summaries, failing = simulate("clean", None)
    total = summaries.get("ql_decimator")
    unlisted = {key: count for key, count in failing.items() if key not in LISTED}
    missing = [key for key in LISTED if key not in failing]
    complete = all(summaries.get(check, (0, 0))[0] > 0 for check in gen_decimator.CHECKS)
    ok = code is not None and total is not None and complete and not unlisted and not missing \
        and (code == 0) == (not failing)
    detail = "{} ({}; unlisted failures: {}; listed but passing: {})".format(
        log, "{} passed, {} failed".format(*total) if total else "no summary", describe(unlisted),
        ", ".join("{} {}".format(*key) for key in missing) or "none")
    if not complete:
        detail += "; a check made no comparison"
    record("simulate ql_decimator", ok, detail)

    # PLANTED FAULTS
    # Each must fail its own check on a case that is not a listed miss.
    for kind, check in sorted(gen_decimator.CORRUPTIONS.items()):
        code, log, summaries, failing = simulate("plant_" + kind, kind)
        caught = [key for key in failing if key[0] == check and key not in LISTED]
        ok = code not in (0, None) and "ql_decimator" in summaries and bool(caught)
        record("plant {} caught by {}".format(kind, check), ok,
               "{} (failing: {})".format(log, describe({key: failing[key] for key in failing if key not in LISTED})))

    # RTL FAULTS
    if args.mutants:
        with open(rtl) as f:
            text = f.read()
        clean = os.path.join(build, "clean")
        for number, (original, faulty) in enumerate(MUTANTS):
            name = "mutant {}".format(number)
            if text.count(original) != 1:
                record(name, False, "original text not found once: " + original)
                continue
            folder = os.path.join(build, "mutant_{}".format(number))
            os.makedirs(folder, exist_ok=True)
            source = os.path.join(folder, "ql_decimator.sv")
            with open(source, "w") as f:
                f.write(text.replace(original, faulty))
            log = os.path.join(folder, "build.log")
            code = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
                        "-Wno-style", "--top-module", "tb_ql_decimator", "-Mdir", os.path.join(folder, "obj"),
                        "-o", "tb"] + packages + libraries + [source, os.path.join(HERE, "tb_ql_decimator.sv")],
                       log, 1200)
            if code != 0:
                record(name, False, "build failed, " + log)
                continue
            log = os.path.join(folder, "sim.log")
            code = run([os.path.join(folder, "obj", "tb"), "+stim={}/stim.txt".format(clean),
                        "+expected={}/expected.txt".format(clean)], log, 300)
            _, failing = outcome(log)
            unlisted = {key: count for key, count in failing.items() if key not in LISTED}
            record(name, code not in (0, None) and bool(unlisted), "{} (failing: {})".format(faulty, describe(unlisted)))

    print("LISTED MISSES")
    reasons = {}
    for (check, case), reason in sorted(LISTED.items()):
        reasons.setdefault(reason, []).append("{} {}".format(check, case))
    for reason, keys in reasons.items():
        print("  {}: {}".format(", ".join(keys), reason))
    if not LISTED:
        print("  none")
    passed = sum(results)
    failed = len(results) - passed
    print("{} passed, {} failed in {:.0f} s".format(passed, failed, time.time() - begin))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
