#!/usr/bin/env python3
"""Lint ql_group, run its testbench on the model's scene and require every planted fault to fail."""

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
import gen_group  # noqa: E402

TOP = "ql_group"
SUMMARY = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$")
FAILED = re.compile(r"^FAILED (\w+) (\w+) (\d+)$")

# LISTED MISSES
# (check, case) pairs that fail on the RTL as it stands, with the reason. A clean run must fail
# exactly these, and a pair that passes is taken off the list.
LISTED = {}

# RTL FAULTS
# file, original text, faulty text; with --mutants each must fail the clean schedule.
MUTANTS = [
    ("ql_group.sv", "wire owned = handover != handback_seen;", "wire owned = 1'b0;"),
    ("ql_group.sv", "if (hand == H_HAND)   handover <= !handover;",
     "if (rst) handover <= 1'b0; else if (hand == H_HAND) handover <= !handover;"),
    ("ql_group.sv", "localparam logic [12:0] WAIT_EXTRA = 13'd22;", "localparam logic [12:0] WAIT_EXTRA = 13'd3000;"),
    ("ql_group.sv", "result.skips  = old.skips + 16'(skip && old.skips != 16'hFFFF);", "result.skips  = old.skips;"),
    ("ql_group.sv", "group.flags <= group.flags | line.flags;", "group.flags <= line.flags;"),
    ("ql_group.sv", "wire enable_clear    = enable_3 && !enable_2;", "wire enable_clear    = 1'b0;"),
    ("ql_group.sv", "wire settings_change = settings_2 != settings_3 || changed_2;",
     "wire settings_change = settings_2 != settings_3;"),
    ("ql_group.sv", "differs <= head_setup != group_setup;", "differs <= head_setup.page != group_setup.page;"),
    ("ql_group.sv", "line_attr[line_tail] <= {line_bins_log2, opening};", "line_attr[line_tail] <= {line_bins_log2, 1'b0};"),
    ("ql_group.sv", "engine_shift  <= line_scale_shift;", "engine_shift  <= settings_3.scale_shift;"),
    ("ql_group.sv", "      lines_taken   <= '0;\n", ""),
    ("ql_group.sv", "buffer_free <= !engine_busy || !line_waits;", "buffer_free <= 1'b1;"),
    ("ql_group.sv", "closed_count == '0\n                     && hand == H_IDLE", "1'b1\n                     && 1'b1"),
    ("ql_group.sv", "group.shift        <= head_settings.scale_shift;", "group.shift        <= settings_3.scale_shift;"),
    ("ql_multilook.sv", "buf_data <= fine[36:16] != '0 ? 16'hFFFF : fine[15:0];", "buf_data <= fine[15:0];"),
    ("ql_multilook.sv", "half       <= scale_out_shift == '0 ? '0 : 36'd1 << (scale_out_shift - 6'd1);", "half       <= '0;"),
    ("ql_multilook.sv", "if (tag_p.valid) bin_sum <= (bin_offset == '0 ? 35'd0 : bin_sum) + 35'(power);",
     "if (tag_p.valid) bin_sum <= 35'(power);"),
    ("ql_multilook.sv", "write_data <= update_2.first ? 36'(update_2.sum) : sums_read_data + 36'(update_2.sum);",
     "write_data <= update_2.first ? 36'(update_2.sum) : 36'(32'(sums_read_data + 36'(update_2.sum)));"),
]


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


def outcome(log):
    """Check summaries and failing (check, case) pairs of one simulation log."""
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


def verdict(code, summaries, failing):
    """Failing (check, case) pairs, or None when the run gave no complete summary."""
    if code is None or TOP not in summaries:
        return None
    if any(c not in summaries or sum(summaries[c]) == 0 for c in gen_group.CHECKS):
        return None
    if sum(summaries[c][1] for c in gen_group.CHECKS) != len(failing):
        return None
    return set(failing)


def describe(pairs):
    return ", ".join("{} {}".format(check, case) for check, case in sorted(pairs)) or "none"


def sources(rtl_dir):
    package = os.path.join(rtl_dir, "ql_pkg.sv")
    rest = sorted(f for f in glob.glob(os.path.join(rtl_dir, "*.sv")) if f != package)
    # the quick-look units share the registered multiplier and the synchronizers of the image,
    # and the register block the bus types
    return [os.path.join(ROOT, "rtl", "pkg", "sar_pkg.sv"), package] + rest + [
        os.path.join(ROOT, "rtl", "dsp", "mult18_reg.sv"), os.path.join(ROOT, "rtl", "pkg", "cdc_lib.sv")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "quicklook_group"))
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl", "quicklook"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    began = time.time()
    results = []

    def record(name, ok, detail):
        results.append(ok)
        print("{:6s} {:34s} {}".format("PASS" if ok else "FAIL", name, detail), flush=True)

    def finish():
        passed = sum(results)
        print("{} passed, {} failed in {:.0f} s".format(passed, len(results) - passed, time.time() - began))
        return 0 if passed == len(results) and passed > 0 else 1

    files = sources(os.path.abspath(args.rtl_dir))
    missing = [f for f in files if not os.path.exists(f)]
    if missing or not any(os.path.basename(f) == TOP + ".sv" for f in files):
        record("sources", False, "missing " + ", ".join(missing or [TOP + ".sv"]))
        return finish()

    # LINT
    log = os.path.join(build, "lint.log")
    code = run(["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "rtl", "lint.vlt")] + files +
               ["--top-module", TOP], log, 300)
    record("lint " + TOP, code == 0, log)

    # BUILD
    def compile_bench(folder, files):
        log = os.path.join(folder, "build.log")
        code = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "tb_" + TOP, "-Mdir",
                    os.path.join(folder, "obj"), "-o", "tb_" + TOP] + files +
                   [os.path.join(HERE, "tb_ql_group.sv")], log, 1200)
        binary = os.path.join(folder, "obj", "tb_" + TOP)
        return (binary if code == 0 and os.path.exists(binary) else None), log

    binary, log = compile_bench(build, files)
    record("build tb_" + TOP, binary is not None, log)
    if binary is None:
        return finish()

    def generate(folder, plant):
        log = folder + ".gen.log"
        command = [sys.executable, os.path.join(HERE, "gen_group.py"), folder, "--seed", str(args.seed)]
        if plant:
            command += ["--plant", plant]
        return run(command, log, 300) == 0, log

    def simulate(binary, folder, name):
        log = os.path.join(os.path.dirname(folder), name + ".sim.log")
        code = run([binary, "+vectors=" + folder], log, 600)
        summaries, failing = outcome(log)
        return code, log, summaries, verdict(code, summaries, failing)

    # CLEAN RUN
    # The clean schedule must fail exactly the listed misses.
    vectors = os.path.join(build, "clean")
    ok, log = generate(vectors, None)
    if not ok:
        record("vectors", False, log)
        return finish()
    code, log, summaries, failing = simulate(binary, vectors, "clean")
    listed = set(LISTED)
    total = summaries.get(TOP)
    detail = "{} ({})".format(log, "{} passed, {} failed".format(*total) if total else "no summary")
    if failing is None:
        record("simulate " + TOP, False, detail + ", incomplete summary")
    else:
        unlisted = failing - listed
        fixed = listed - failing
        record("simulate " + TOP, not unlisted and not fixed and (code == 0) == (not failing),
               detail + ", unlisted: {}; listed but passing: {}".format(describe(unlisted), describe(fixed)))
        for pair in sorted(failing & listed):
            print("       listed miss {} {}: {}".format(pair[0], pair[1], LISTED[pair]))

    # PLANTED FAULTS
    # Each must fail its own check in a case, and nothing else beyond the listed misses.
    for plant, check in sorted(gen_group.PLANTS.items()):
        folder = os.path.join(build, "plant_" + plant)
        ok, log = generate(folder, plant)
        if not ok:
            record("plant {} fails {}".format(plant, check), False, log)
            continue
        code, log, summaries, failing = simulate(binary, folder, "plant_" + plant)
        extra = None if failing is None else failing - listed
        caught = extra is not None and bool(extra) and all(c == check for c, _ in extra)
        record("plant {} fails {}".format(plant, check), caught and code not in (0, None),
               "{} (failing: {})".format(log, "no summary" if extra is None else describe(extra)))

    # RTL FAULTS
    # Each mutant runs the clean schedule and must fail a check that is not a listed miss.
    if args.mutants:
        for number, (name, original, faulty) in enumerate(MUTANTS):
            label = "mutant {} in {}".format(number, name)
            source = os.path.join(os.path.abspath(args.rtl_dir), name)
            with open(source) as f:
                text = f.read()
            if text.count(original) != 1:
                record(label, False, "original text not found once: " + original)
                continue
            folder = os.path.join(build, "mutant_{}".format(number))
            os.makedirs(folder, exist_ok=True)
            changed = os.path.join(folder, name)
            with open(changed, "w") as f:
                f.write(text.replace(original, faulty))
            mutant, log = compile_bench(folder, [changed if f == source else f for f in files])
            if mutant is None:
                record(label, False, "build failed, " + log)
                continue
            code, log, summaries, failing = simulate(mutant, vectors, "mutant_{}".format(number))
            extra = None if failing is None else failing - listed
            record(label, code not in (0, None) and bool(extra),
                   "{} (failing: {})".format(" ".join(faulty.split())[:40] or "text removed",
                                             "no summary" if extra is None else describe(extra)))

    return finish()


if __name__ == "__main__":
    sys.exit(main())
