#!/usr/bin/env python3
"""Lint ql_regs, run its testbench on the model's register outcomes and require every planted fault to fail."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [HERE, os.path.dirname(HERE)]
import bench_runner  # noqa: E402
import gen_regs  # noqa: E402
from bench_runner import ROOT, Bench, describe, outcome, quicklook_sources, run  # noqa: E402

TOP = "ql_regs"
CHECKS = ["model", "store", "access", "fields", "crossing", "settings", "counters", "busy_hazard", "busy_release",
          "reset_accept", "status", "cover"]

# planted wrong expectations in the bench: the check each must fail
BENCH_PLANTS = {
    "busy_window": "busy_hazard",      # the first spectrum write in the BUSY window expected to be accepted
    "store_latency": "store",          # store data expected one cycle after the address
    "pulse": "settings",               # settings_changed expected a cycle after the outputs change
    "not_ready": "counters",           # NOT_READY expected for 24 cycles after the release instead of 16
}

# LISTED MISSES
# (check, case) pairs that fail on the RTL as it stands, with the reason. A clean run must fail
# exactly these; once one passes it is taken off the list.
LISTED = {}

# RTL FAULTS
# (file in rtl/quicklook, original text, faulty text); with --mutants each must fail the clean run.
MUTANTS = [
    ("ql_regs.sv", "assign store_open = !control_field && (proc_down || idle_seen);",
     "assign store_open = !control_field;"),
    ("ql_regs.sv", "    end else if (control_write) begin", "    end else if (1'b0) begin"),
    ("ql_regs.sv", "      idle_seen   <= !control_field;", "      idle_seen   <= 1'b0;"),
    ("ql_regs.sv", "look_bins <= 11'(LOOK_BINS_MAX);", "look_bins < 11'(LOOK_BINS_MAX);"),
    ("ql_regs.sv", "rb_req.wdata[7:0] != 8'd0 && ", ""),
    ("ql_regs.sv", "<= 6'(OUT_SHIFT_MAX);", "< 6'(OUT_SHIFT_MAX);"),
    ("ql_regs.sv", "scale_field <= {rb_req.wdata[13:8], 2'd0, rb_req.wdata[5:0]};",
     "scale_field <= rb_req.wdata[13:0];"),
    ("ql_regs.sv", "if (addr[23:14] == 10'h0C2)", "if (addr[15:14] == 2'b10)"),
    ("ql_regs.sv", "return (addr[7:2] <= 6'd2) ? K_COUNTER : K_NONE;", "return K_COUNTER;"),
    ("ql_regs.sv", "          access        <= A_GAP;\n          rb_rsp.ack    <= 1'b1;\n          rb_rsp.status <= RB_OK;",
     "          access        <= A_IDLE;\n          rb_rsp.ack    <= 1'b1;\n          rb_rsp.status <= RB_OK;"),
    ("ql_regs.sv", "settings_received[21:0] != {bins_log2, looks, out_shift, scale_shift});",
     "settings_received[22:0] != {enable, bins_log2, looks, out_shift, scale_shift});"),
    ("ql_regs.sv", "settings_changed <= have_word && (settings_received[23] ||",
     "settings_changed <= have_word && (1'b0 ||"),
    ("ql_regs.sv", "if (rb_req.wdata[9:0] != multilook_field) settings_dirty <= 1'b1;", "settings_dirty <= 1'b1;"),
    ("ql_regs.sv", "if (settings_ready) settings_dirty <= 1'b0;", "if (1'b0) settings_dirty <= 1'b0;"),
    ("ql_regs.sv", "settings_changed <= have_word &&", "settings_changed <="),
    ("ql_counters.sv", "localparam int SETTLE_CYCLES = 16;", "localparam int SETTLE_CYCLES = 8;"),
    ("ql_counters.sv", "if (line_skipped && skipped != '1)  skipped <= skipped + 1'b1;",
     "if (line_skipped && skipped != '1)  skipped <= skipped + 1'b1;\n      if (line_taken) skipped <= skipped + 1'b1;"),
    ("ql_spectrum.sv", "read_data <= read_q;", "read_data <= mem[read_addr];"),
]


def complete(summaries):
    """Every check reported and made at least one comparison, and the total line is there."""
    return bench_runner.complete(summaries, TOP, CHECKS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "quicklook_regs"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proc-half", type=int, nargs="+", default=[5556, 4167],
                        help="half periods of proc_clk in ps for the clean runs; the plants use the first")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "quicklook", TOP + ".sv"),
                        help="another copy of the unit, for example one with a seeded fault")
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    args = parser.parse_args()
    bench = Bench(HERE, TOP, args.build, LISTED)

    rtl = os.path.abspath(args.rtl)
    if not bench.unit_present(rtl):
        return bench.finish()
    sources = quicklook_sources(top=TOP, unit=rtl)

    # LINT
    bench.lint(sources)

    # BUILD
    binary = bench.build_binary(sources)
    if binary is None:
        return bench.finish()

    def vectors(name, plant):
        folder = os.path.join(bench.build, name)
        options = ["--seed", str(args.seed)] + (["--plant", plant] if plant else [])
        ok, _ = bench.generate("gen_regs.py", folder, options)
        return folder if ok else None

    def simulate(program, folder, log, plant=None, half=args.proc_half[0]):
        command = [program, "+accesses={}/accesses.txt".format(folder), "+store={}/store.txt".format(folder),
                   "+verilator+seed+{}".format(args.seed), "+proc_half={}".format(half)]
        if plant:
            command.append("+plant=" + plant)
        code = run(command, log, 300)
        summaries, failing = outcome(log)
        return code, summaries, failing

    # CLEAN RUN
    clean = vectors("clean", None)
    if clean is None:
        bench.record("vectors", False, os.path.join(bench.build, "clean.gen.log"))
        return bench.finish()
    for number, half in enumerate(args.proc_half):
        log = os.path.join(bench.build, "clean.sim.log" if number == 0 else "clean_{}ps.sim.log".format(half))
        code, summaries, failing = simulate(binary, clean, log, half=half)
        bench.clean_counts("simulate {} at {:.1f} MHz".format(TOP, 1e6 / (2 * half)), code, log, summaries, failing,
                           complete(summaries))

    # PLANTED FAULTS
    # Each must fail its own check on a case that is not a listed miss.
    plants = [(name, check, None) for name, check in sorted(BENCH_PLANTS.items())]
    plants += [(name, "model", name) for name in sorted(gen_regs.PLANTS)]
    for name, check, generated in plants:
        folder = vectors("plant_" + name, generated) if generated else clean
        if folder is None:
            bench.record("plant {} caught by {}".format(name, check), False, "no vectors")
            continue
        log = os.path.join(bench.build, "plant_{}.sim.log".format(name))
        code, summaries, failing = simulate(binary, folder, log, None if generated else name)
        bench.plant_counts("plant {} caught by {}".format(name, check), check, code, log, summaries, failing)

    # RTL FAULTS
    if args.mutants:
        def judge(number, program, folder):
            code, _, failing = simulate(program, clean, os.path.join(folder, "sim.log"))
            unlisted = bench.unlisted(failing)
            return code not in (0, None) and bool(unlisted), "{} (failing: {})".format(
                MUTANTS[number][2], describe(unlisted))

        named = {os.path.basename(f): f for f in sources}
        bench.mutants([(named.get(name, name), original, faulty) for name, original, faulty in MUTANTS],
                      sources, judge)

    bench.list_misses()
    return bench.finish()


if __name__ == "__main__":
    sys.exit(main())
