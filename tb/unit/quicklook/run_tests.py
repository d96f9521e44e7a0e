#!/usr/bin/env python3
"""Lint and simulate ql_decimator against the model, then run each planted fault, which must be caught."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [HERE, os.path.dirname(HERE)]
import gen_decimator  # noqa: E402
from bench_runner import ROOT, Bench, describe, outcome, run  # noqa: E402

TOP = "ql_decimator"
PACKAGES = ["rtl/pkg/sar_pkg.sv", "rtl/quicklook/ql_pkg.sv"]
LIBRARIES = ["rtl/quicklook", "rtl/dsp"]

# LISTED MISSES
# (check, case) pairs that fail on the RTL as it stands, with the reason. A clean run must fail
# exactly these; once one passes it is taken off the list.
LISTED = {}


# RTL FAULTS
# (original text in ql_decimator, faulty text); with --mutants each must fail the clean vectors.
MUTANTS = [
    ("{2'd2, 2'd1}: return  18'sd2029;", "{2'd2, 2'd1}: return  18'sd2028;"),
    ("(token_3.shift ? s34_t'(34'sd32768) : acc3_i)", "(token_3.shift ? s34_t'(34'sd32767) : acc3_i)"),
    ("size_bits | magnitude(buf_re) | magnitude(buf_im)", "size_bits | magnitude(buf_re)"),
    ("wire take         = line_header && in_free;", "wire take         = line_header;"),
    ("line_start: done_setup.line_start", "line_start: '0"),
]


def complete(summaries):
    """The total line is there and every check passed at least one comparison."""
    return TOP in summaries and all(summaries.get(check, (0, 0))[0] > 0 for check in gen_decimator.CHECKS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="/var/cache/sweepsar/quicklook/tests")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "quicklook", "ql_decimator.sv"),
                        help="another copy of the unit, for example one with a seeded fault")
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    args = parser.parse_args()
    bench = Bench(HERE, TOP, args.build, LISTED)

    rtl = os.path.abspath(args.rtl)
    if not bench.unit_present(rtl):
        return bench.finish(timed=False)
    files = [os.path.join(ROOT, p) for p in PACKAGES] + [part for p in LIBRARIES
                                                         for part in ("-y", os.path.join(ROOT, p))] + [rtl]

    # LINT
    bench.lint(files)

    # BUILD
    binary = bench.build_binary(files)
    if binary is None:
        return bench.finish(timed=False)

    def simulate(program, vectors, log):
        code = run([program, "+stim={}/stim.txt".format(vectors), "+expected={}/expected.txt".format(vectors)],
                   log, 300)
        return (code, log) + outcome(log)

    def generate_and_simulate(name, corrupt):
        folder = os.path.join(bench.build, name)
        os.makedirs(folder, exist_ok=True)
        options = ["--seed", str(args.seed)] + (["--corrupt", corrupt] if corrupt else [])
        ok, log = bench.generate("gen_decimator.py", folder, options)
        if not ok:
            return None, log, {}, {}
        return simulate(binary, folder, folder + ".sim.log")

    # CLEAN RUN
    code, log, summaries, failing = generate_and_simulate("clean", None)
    bench.clean_counts("simulate " + TOP, code, log, summaries, failing, complete(summaries))

    # PLANTED FAULTS
    # Each must fail its own check on a case that is not a listed miss.
    for kind, check in sorted(gen_decimator.CORRUPTIONS.items()):
        code, log, summaries, failing = generate_and_simulate("plant_" + kind, kind)
        bench.plant_counts("plant {} caught by {}".format(kind, check), check, code, log, summaries, failing)

    # RTL FAULTS
    if args.mutants:
        def judge(number, program, folder):
            code, _, _, failing = simulate(program, os.path.join(bench.build, "clean"), os.path.join(folder, "sim.log"))
            unlisted = bench.unlisted(failing)
            return code not in (0, None) and bool(unlisted), "{} (failing: {})".format(
                MUTANTS[number][1], describe(unlisted))

        bench.mutants([(rtl, original, faulty) for original, faulty in MUTANTS], files, judge, named=False)

    bench.list_misses()
    return bench.finish()


if __name__ == "__main__":
    sys.exit(main())
