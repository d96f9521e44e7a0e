#!/usr/bin/env python3
"""Lint ql_engine, run its testbench on the model's lines and require every planted fault to fail."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [HERE, os.path.dirname(HERE)]
import gen_vectors  # noqa: E402
from bench_runner import ROOT, Bench, complete, outcome, quicklook_sources, run, totals  # noqa: E402

# RTL faults the clean schedule must expose: file, original text, faulty text
MUTANTS = [
    ("ql_rotate.sv", "if (r > 22'sd131071)       return 18'sd131071;", "if (1'b0) return 18'sd131071;"),
    ("ql_butterfly.sv", "2'd1:    half = v[0];", "2'd1:    half = 1'b0;"),
    ("ql_engine.sv", "sigma   <= headroom_shift(launch_bits);", "sigma   <= headroom_shift(in_bits);"),
    ("ql_engine.sv", "launch_scale  = pending ? pend_scale  : scale_shift;", "launch_scale  = scale_shift;"),
    ("ql_engine.sv", "out_shift > 8'sd0 ? 18'd1 << (out_shift - 8'sd1) : '0;", "'0;"),
    ("ql_engine.sv", "if (v > 35'sd32767)       return 16'sd32767;", "if (1'b0) return 16'sd32767;"),
    ("ql_engine.sv", "{2'(m), base_2[9:0]} >= length_q || ", ""),
    ("ql_engine.sv", "localparam logic [3:0] GAP = 4'd11;", "localparam logic [3:0] GAP = 4'd2;"),
    ("ql_engine.sv", "if (meta[14].pass != 4'd5 && meta[14].pass < 4'd12) begin",
     "if (meta[14].pass < 4'd12) begin"),
    ("ql_engine.sv", "assign buffer_free = !pending;", "assign buffer_free = 1'b1;"),
    ("ql_engine.sv", "assign busy        = running || pending;", "assign busy        = (running && !out_last) || pending;"),
    ("ql_engine.sv", "spec_addr <= digit_reverse(meta[5].pos);", "spec_addr <= meta[5].pos;"),
]
TOP = "ql_engine"


def categories(log):
    return outcome(log)[0]


def verdict(code, found):
    """Checks that failed, or None when the run gave no complete summary."""
    if code is None or not complete(found, TOP, gen_vectors.CATEGORIES):
        return None
    return sorted(c for c in gen_vectors.CATEGORIES if found[c][1] > 0)


def failed_checks(failing):
    return "no summary" if failing is None else ", ".join(failing) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "quicklook_engine"))
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl", "quicklook"))
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    args = parser.parse_args()
    bench = Bench(HERE, TOP, args.build, warnings=["-Wno-TIMESCALEMOD"])

    rtl_dir = os.path.abspath(args.rtl_dir)
    files = quicklook_sources(rtl_dir)
    if not bench.sources_present(files, TOP + ".sv"):
        return bench.finish(timed=False)

    # LINT
    bench.lint(files)

    # BUILD
    binary = bench.build_binary(files)
    if binary is None:
        return bench.finish(timed=False)

    def simulate(folder, plant):
        ok, log = bench.generate("gen_vectors.py", folder, ["--plant", plant] if plant else [])
        if not ok:
            return None, log, {}
        log = folder + ".sim.log"
        code = run([binary, "+vectors=" + folder], log, 300)
        return code, log, categories(log)

    # CLEAN RUN
    code, log, found = simulate(os.path.join(bench.build, "clean"), None)
    bench.record("simulate " + TOP, code == 0 and verdict(code, found) == [], "{} ({})".format(log, totals(found, TOP)))

    # PLANTED FAULTS
    # Each must fail the one check named for it and no other.
    for plant, check in sorted(gen_vectors.PLANTS.items()):
        code, log, found = simulate(os.path.join(bench.build, "plant_" + plant), plant)
        failing = verdict(code, found)
        bench.record("plant {} fails {}".format(plant, check), code not in (0, None) and failing == [check],
                     "{} (failing checks: {})".format(log, failed_checks(failing)))

    # RTL FAULTS
    # Each mutant runs the clean schedule and must fail.
    if args.mutants:
        vectors = os.path.join(bench.build, "clean")

        def judge(number, program, folder):
            log = os.path.join(folder, "sim.log")
            code = run([program, "+vectors=" + vectors], log, 300)
            failing = verdict(code, categories(log))
            return code not in (0, None) and bool(failing), "{} (failing checks: {})".format(
                MUTANTS[number][2].strip()[:40] or "text removed", failed_checks(failing))

        bench.mutants([(os.path.join(rtl_dir, name), original, faulty) for name, original, faulty in MUTANTS],
                      files, judge)

    return bench.finish()


if __name__ == "__main__":
    sys.exit(main())
