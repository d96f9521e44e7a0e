#!/usr/bin/env python3
"""Lint ql_group, run its testbench on the model's scene and require every planted fault to fail."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [HERE, os.path.dirname(HERE)]
import bench_runner  # noqa: E402
import gen_group  # noqa: E402
from bench_runner import ROOT, Bench, describe, outcome, quicklook_sources, run  # noqa: E402

TOP = "ql_group"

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
    ("ql_group.sv", "shift:        head_settings.scale_shift,", "shift:        settings_3.scale_shift,"),
    ("ql_group.sv", "assign head_after    = take_count == (TAKES_LOG2+1)'(1) ? newest_after : take_after[take_head];",
     "assign head_after    = newest_after;"),
    ("ql_group.sv", "assign head_after    = take_count == (TAKES_LOG2+1)'(1) ? newest_after : take_after[take_head];",
     "assign head_after    = take_count == (TAKES_LOG2+1)'(1) ? newest_after : take_after[take_newest];"),
    ("ql_multilook.sv", "buf_data <= fine[36:16] != '0 ? 16'hFFFF : fine[15:0];", "buf_data <= fine[15:0];"),
    ("ql_multilook.sv", "assign half = shift == '0 ? '0 : 36'd1 << (shift - 6'd1);", "assign half = '0;"),
    ("ql_multilook.sv", "if (tag_p.valid) bin_sum <= (bin_offset == '0 ? 35'd0 : bin_sum) + 35'(power);",
     "if (tag_p.valid) bin_sum <= 35'(power);"),
    ("ql_multilook.sv", "write_data <= update.first ? 36'(update.sum) : sums_read_data + 36'(update.sum);",
     "write_data <= update.first ? 36'(update.sum) : 36'(32'(sums_read_data + 36'(update.sum)));"),
    ("ql_group.sv", "          if (ready) begin\n            if (!owned) begin",
     "          if (ready) begin\n            if (1'b1) begin"),
]


# A unit's own assertion stops the run before its summary, which counts as a catch for a mutant.
def assertion_fired(log):
    with open(log, errors="replace") as handle:
        for line in handle:
            if "Assertion failed in tb_ql_group.dut" in line:
                return line.split("ql_group: ", 1)[-1].strip()
    return None


def verdict(code, summaries, failing):
    """Failing (check, case) pairs, or None when the run gave no complete summary."""
    return bench_runner.verdict(code, summaries, failing, TOP, gen_group.CHECKS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "quicklook_group"))
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl", "quicklook"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    args = parser.parse_args()
    bench = Bench(HERE, TOP, args.build, LISTED, warnings=["-Wno-TIMESCALEMOD"])

    rtl_dir = os.path.abspath(args.rtl_dir)
    files = quicklook_sources(rtl_dir)
    if not bench.sources_present(files, TOP + ".sv"):
        return bench.finish()

    # LINT
    bench.lint(files)

    # BUILD
    binary = bench.build_binary(files)
    if binary is None:
        return bench.finish()

    def generate(folder, plant):
        options = ["--seed", str(args.seed)] + (["--plant", plant] if plant else [])
        return bench.generate("gen_group.py", folder, options)

    def simulate(binary, folder, name):
        log = os.path.join(os.path.dirname(folder), name + ".sim.log")
        code = run([binary, "+vectors=" + folder], log, 600)
        summaries, failing = outcome(log)
        return code, log, summaries, verdict(code, summaries, failing)

    # CLEAN RUN
    # The clean schedule must fail exactly the listed misses.
    vectors = os.path.join(bench.build, "clean")
    ok, log = generate(vectors, None)
    if not ok:
        bench.record("vectors", False, log)
        return bench.finish()
    code, log, summaries, failing = simulate(binary, vectors, "clean")
    for pair in sorted(bench.clean_pairs("simulate " + TOP, code, log, failing, summaries)):
        print("       listed miss {} {}: {}".format(pair[0], pair[1], LISTED[pair]))
    listed = set(LISTED)

    # PLANTED FAULTS
    # Each must fail its own check in a case, and nothing else beyond the listed misses.
    for plant, check in sorted(gen_group.PLANTS.items()):
        folder = os.path.join(bench.build, "plant_" + plant)
        ok, log = generate(folder, plant)
        if not ok:
            bench.record("plant {} fails {}".format(plant, check), False, log)
            continue
        code, log, summaries, failing = simulate(binary, folder, "plant_" + plant)
        extra = None if failing is None else failing - listed
        caught = extra is not None and bool(extra) and all(c == check for c, _ in extra)
        bench.record("plant {} fails {}".format(plant, check), caught and code not in (0, None),
                     "{} (failing: {})".format(log, "no summary" if extra is None else describe(extra)))

    # RTL FAULTS
    # Each mutant runs the clean schedule and must fail a check that is not a listed miss.
    if args.mutants:
        def judge(number, program, folder):
            code, log, summaries, failing = simulate(program, vectors, "mutant_{}".format(number))
            extra = None if failing is None else failing - listed
            fired = assertion_fired(log)
            if fired and code not in (0, None):
                return True, "{} (assertion: {})".format(" ".join(MUTANTS[number][2].split())[:40], fired)
            return code not in (0, None) and bool(extra), "{} (failing: {})".format(
                " ".join(MUTANTS[number][2].split())[:40] or "text removed",
                "no summary" if extra is None else describe(extra))

        bench.mutants([(os.path.join(rtl_dir, name), original, faulty) for name, original, faulty in MUTANTS],
                      files, judge)

    return bench.finish()


if __name__ == "__main__":
    sys.exit(main())
