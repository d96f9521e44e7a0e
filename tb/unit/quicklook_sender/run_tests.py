#!/usr/bin/env python3
"""Lint ql_sender, run its testbench on frames built from the model and require every planted fault to fail."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [HERE, os.path.dirname(HERE)]
import bench_runner  # noqa: E402
import gen_sender  # noqa: E402
from bench_runner import ETH_CRC, MULT18, ROOT, Bench, describe, outcome, quicklook_sources, run  # noqa: E402

TOP = "ql_sender"

# planted faults in the bench and the check each must fail
BENCH_PLANTS = {
    "read_off": "frame",           # the output buffer answers the bin after the one addressed
    "handback_early": "handback",  # handback shown flipped when the frame before the last of a group ends
    "busy_gap": "busy",            # tx_busy shown low in the interframe gap
    "number_late": "number",       # group number expected from groups_sent after the group
    "counters_kept": "counters",   # counters expected to survive eth_rst
    "start_late": "start",         # first byte expected two cycles after tx_go
}

# LISTED MISSES
# (check, case) pairs that fail on the RTL as it stands, with the reason. A clean run must fail
# exactly those of its cases, and a pair that passes is taken off the list.
LISTED = {}


# RTL FAULTS
# original text, faulty text in ql_sender.sv; with --mutants each must fail the clean run.
MUTANTS = [
    ("      handback       <= handover_seen;", "      handback       <= handback;"),
    ("if (take && groups_sent != '1)", "if (finish && groups_sent != '1)"),
    ("number  <= groups_sent[15:0];", "number  <= groups_sent[15:0] + 16'd1;"),
    ("ring.ip_checksum <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});", "ring.ip_checksum <= ~sum_fold[15:0];"),
    ("~crc[8 * int'(s1_fcs_index) +: 8]", "~crc[8 * (3 - int'(s1_fcs_index)) +: 8]"),
    ("if (gap_count == GAP_BYTES && frame_ready)", "if (gap_count == GAP_BYTES - 4'd1 && frame_ready)"),
    ("if (gap_count == GAP_BYTES + 4'd1) begin", "if (gap_count == GAP_BYTES) begin"),
    ("wire finish       = (fcs_done && sending_last) || (prep[0] && left == '0);",
     "wire finish       = fcs_done && sending_last;"),
    ("go || s1_en ? s1_byte : 8'h00;", "s1_byte;"),
    ("{number, segment, 4'd0, segments}", "{number, 8'd0, 4'd0, segments}"),
    (" + 4'(header.bin_count[8:0] != '0);", ";"),
    ("read_addr  <= {segment[2:0], 9'd0};", "read_addr  <= {segment[2:0], 9'd1};"),
    ("(state == S_BINS && !pos[0])) && reads_left != '0) begin", "(state == S_BINS && !pos[0]))) begin"),
    ("      tx_en    <= go || s1_en;", "      tx_en    <= s1_en;"),
    ("      state        <= S_IDLE;\n      tx_want      <= 1'b0;", "      state        <= S_IDLE;"),
    ("        src_mac:     src_mac,", "        src_mac:     dest_mac,"),
]


def verdict(code, summaries, failing):
    """Failing (check, case) pairs, or None when the run gave no complete summary."""
    return bench_runner.verdict(code, summaries, failing, TOP, gen_sender.CHECKS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "quicklook_sender"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "quicklook", TOP + ".sv"),
                        help="another copy of the unit, for example one with a seeded fault")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proc-half", type=int, nargs="+", default=[5556, 4167],
                        help="half periods of proc_clk in ps for the clean runs; the plants use the first")
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    parser.add_argument("--long", action="store_true",
                        help="add 400 random groups and 65,540 one-bin groups past the group number wrap, "
                             "at 40 and 150 MHz proc_clk as well (about 3 min)")
    args = parser.parse_args()
    bench = Bench(HERE, TOP, args.build, LISTED, warnings=["-Wno-TIMESCALEMOD"])

    def finish():
        bench.list_misses(by_check=True)
        return bench.finish()

    # the sender may use the CRC cell of the register replies
    rtl = os.path.abspath(args.rtl)
    files = quicklook_sources(cells=[MULT18, ETH_CRC], top=TOP, unit=rtl)
    if not bench.sources_present(files):
        return finish()

    # LINT
    bench.lint(files)

    # BUILD
    binary = bench.build_binary(files)
    if binary is None:
        return finish()

    def generate(folder, plant=None, long_form=False):
        options = ["--seed", str(args.seed)] + (["--plant", plant] if plant else []) + (["--long"] if long_form else [])
        return bench.generate("gen_sender.py", folder, options, 600)

    def simulate(folder, name, half, plant=None, timeout=300, program=None):
        log = os.path.join(bench.build, name + ".sim.log")
        command = [program or binary, "+vectors=" + folder, "+proc_half={}".format(half),
                   "+verilator+seed+{}".format(args.seed)]
        if plant:
            command.append("+plant=" + plant)
        code = run(command, log, timeout)
        summaries, failing = outcome(log)
        return code, log, summaries, verdict(code, summaries, failing)

    def case_names(folder):
        with open(os.path.join(folder, "cases.txt")) as f:
            return {line.split()[0] for line in f if line.strip()}

    def clean_run(folder, name, half, timeout=300):
        code, log, summaries, failing = simulate(folder, name, half, timeout=timeout)
        names = case_names(folder)
        listed = {key for key in LISTED if key[1] in names}
        label = "simulate {} at {:.0f} MHz".format(name, 1e6 / (2 * half))
        failed_as_listed = bench.clean_pairs(label, code, log, failing, summaries, listed, shown=4)
        if failed_as_listed:
            print("       {} listed misses failed as listed".format(len(failed_as_listed)))

    # CLEAN RUNS
    # proc_clk at each ratio; each must fail exactly the listed misses.
    vectors = os.path.join(bench.build, "clean")
    ok, log = generate(vectors)
    if not ok:
        bench.record("vectors", False, log)
        return finish()
    for half in args.proc_half:
        clean_run(vectors, "clean" if half == args.proc_half[0] else "clean_{}ps".format(half), half)

    # PLANTED FAULTS
    # Each must fail its own check in a case that is not a listed miss.
    plants = [(name, check, False) for name, check in sorted(BENCH_PLANTS.items())]
    plants += [(name, check, True) for name, check in sorted(gen_sender.PLANTS.items())]
    for name, check, generated in plants:
        folder = vectors
        if generated:
            folder = os.path.join(bench.build, "plant_" + name)
            ok, log = generate(folder, plant=name)
            if not ok:
                bench.record("plant {} fails {}".format(name, check), False, log)
                continue
        code, log, summaries, failing = simulate(folder, "plant_" + name, args.proc_half[0],
                                                 None if generated else name)
        extra = None if failing is None else failing - set(LISTED)
        caught = extra is not None and any(c == check for c, _ in extra)
        bench.record("plant {} fails {}".format(name, check), caught and code not in (0, None),
                     "{} (failing: {})".format(log, "no summary" if extra is None else describe(extra, 4)))

    # RTL FAULTS
    # Each mutant runs the clean vectors and must fail a check that is not a listed miss.
    if args.mutants:
        def judge(number, program, folder):
            code, log, summaries, failing = simulate(vectors, "mutant_{}".format(number), args.proc_half[0],
                                                     program=program)
            # A run stopped for want of progress reports no comparison for some checks, and still
            # counts as caught when the bench's own total shows failed cases.
            extra = None if failing is None else failing - set(LISTED)
            stopped = failing is None and TOP in summaries and summaries[TOP][1] > 0
            return code not in (0, None) and (bool(extra) or stopped), "{} (failing: {})".format(
                " ".join(MUTANTS[number][1].split())[:40] or "text removed",
                "run stopped, {} cases failed".format(summaries[TOP][1]) if stopped
                else "no summary" if extra is None else describe(extra, 4))

        bench.mutants([(rtl, original, faulty) for original, faulty in MUTANTS], files, judge, named=False)

    # LONG FORM
    if args.long:
        folder = os.path.join(bench.build, "long")
        ok, log = generate(folder, long_form=True)
        if not ok:
            bench.record("long vectors", False, log)
            return finish()
        for half in sorted(set(args.proc_half + [12500, 3333])):
            clean_run(folder, "long_{}ps".format(half), half, timeout=1200)

    return finish()


if __name__ == "__main__":
    sys.exit(main())
