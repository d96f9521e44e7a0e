#!/usr/bin/env python3
"""Lint ql_sender, run its testbench on frames built from the model and require every planted fault to fail."""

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
import gen_sender  # noqa: E402

TOP = "ql_sender"
SUMMARY = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$")
FAILED = re.compile(r"^FAILED (\w+) (\w+) (\d+)$")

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
    ("        number:       groups_sent[15:0],", "        number:       groups_sent[15:0] + 16'd1,"),
    ("ring.ip_checksum <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});", "ring.ip_checksum <= ~sum_fold[15:0];"),
    ("~crc[8 * int'(s1_fcs_index) +: 8]", "~crc[8 * (3 - int'(s1_fcs_index)) +: 8]"),
    ("if (gap_count == GAP_BYTES && frame_ready)", "if (gap_count == GAP_BYTES - 4'd1 && frame_ready)"),
    ("if (gap_count == GAP_BYTES + 4'd1) begin", "if (gap_count == GAP_BYTES) begin"),
    ("wire finish       = (fcs_done && sending_last) || (prep[0] && left == '0);",
     "wire finish       = fcs_done && sending_last;"),
    ("go || s1_en ? s1_byte : 8'h00;", "s1_byte;"),
    ("      ring.segment     <= segment;", "      ring.segment     <= '0;"),
    (" + 4'(header.bin_count[8:0] != '0)}", "}"),
    ("read_addr  <= {segment[2:0], 9'd0};", "read_addr  <= {segment[2:0], 9'd1};"),
    ("(state == S_BINS && !pos[0])) && reads_left != '0) begin", "(state == S_BINS && !pos[0]))) begin"),
    ("      tx_en    <= go || s1_en;", "      tx_en    <= s1_en;"),
    ("      state        <= S_IDLE;\n      tx_want      <= 1'b0;", "      state        <= S_IDLE;"),
    ("        src_mac:      src_mac,", "        src_mac:      dest_mac,"),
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
    if any(c not in summaries or sum(summaries[c]) == 0 for c in gen_sender.CHECKS):
        return None
    if sum(summaries[c][1] for c in gen_sender.CHECKS) != len(failing):
        return None
    return set(failing)


def describe(pairs, shown=4):
    pairs = sorted(pairs)
    text = ", ".join("{} {}".format(check, case) for check, case in pairs[:shown]) or "none"
    return text + (" and {} more".format(len(pairs) - shown) if len(pairs) > shown else "")


def sources(rtl):
    folder = os.path.join(ROOT, "rtl", "quicklook")
    package = os.path.join(folder, "ql_pkg.sv")
    rest = sorted(f for f in glob.glob(os.path.join(folder, "*.sv"))
                  if f != package and os.path.basename(f) != TOP + ".sv")
    # the quick-look files share the registered multiplier, the synchronizers and the bus types,
    # and the sender may use the CRC cell of the register replies
    return [os.path.join(ROOT, "rtl", "pkg", "sar_pkg.sv"), os.path.join(ROOT, "rtl", "pkg", "cdc_lib.sv"),
            package] + rest + [os.path.join(ROOT, "rtl", "dsp", "mult18_reg.sv"),
                               os.path.join(ROOT, "rtl", "eth", "eth_crc_byte.sv"), rtl]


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
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    began = time.time()
    results = []

    def record(name, ok, detail):
        results.append(ok)
        print("{:6s} {:34s} {}".format("PASS" if ok else "FAIL", name, detail), flush=True)

    def finish():
        print("LISTED MISSES")
        reasons = {}
        for (check, case), reason in sorted(LISTED.items()):
            reasons.setdefault((check, reason), []).append(case)
        for (check, reason), names in reasons.items():
            print("  {} in {}: {}".format(check, ", ".join(names), reason))
        if not LISTED:
            print("  none")
        passed = sum(results)
        print("{} passed, {} failed in {:.0f} s".format(passed, len(results) - passed, time.time() - began))
        return 0 if passed == len(results) and passed > 0 else 1

    files = sources(os.path.abspath(args.rtl))
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        record("sources", False, "missing " + ", ".join(missing))
        return finish()

    # LINT
    log = os.path.join(build, "lint.log")
    code = run(["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "rtl", "lint.vlt")] + files +
               ["--top-module", TOP], log, 300)
    record("lint " + TOP, code == 0, log)

    # BUILD
    def compile_bench(folder, sources):
        log = os.path.join(folder, "build.log")
        code = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "tb_" + TOP, "-Mdir",
                    os.path.join(folder, "obj"), "-o", "tb_" + TOP] + sources +
                   [os.path.join(HERE, "tb_ql_sender.sv")], log, 1200)
        binary = os.path.join(folder, "obj", "tb_" + TOP)
        return (binary if code == 0 and os.path.exists(binary) else None), log

    binary, log = compile_bench(build, files)
    record("build tb_" + TOP, binary is not None, log)
    if binary is None:
        return finish()

    def generate(folder, plant=None, long_form=False):
        log = folder + ".gen.log"
        command = [sys.executable, os.path.join(HERE, "gen_sender.py"), folder, "--seed", str(args.seed)]
        if plant:
            command += ["--plant", plant]
        if long_form:
            command.append("--long")
        return run(command, log, 600) == 0, log

    def simulate(folder, name, half, plant=None, timeout=300, program=None):
        log = os.path.join(build, name + ".sim.log")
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
        total = summaries.get(TOP)
        detail = "{} ({})".format(log, "{} passed, {} failed".format(*total) if total else "no summary")
        label = "simulate {} at {:.0f} MHz".format(name, 1e6 / (2 * half))
        if failing is None:
            record(label, False, detail + ", incomplete summary")
            return
        listed = {key for key in LISTED if key[1] in names}
        unlisted = failing - listed
        fixed = listed - failing
        record(label, not unlisted and not fixed and (code == 0) == (not failing),
               detail + ", unlisted: {}; listed but passing: {}".format(describe(unlisted), describe(fixed)))
        if failing & listed:
            print("       {} listed misses failed as listed".format(len(failing & listed)))

    # CLEAN RUNS
    # proc_clk at each ratio; each must fail exactly the listed misses.
    vectors = os.path.join(build, "clean")
    ok, log = generate(vectors)
    if not ok:
        record("vectors", False, log)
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
            folder = os.path.join(build, "plant_" + name)
            ok, log = generate(folder, plant=name)
            if not ok:
                record("plant {} fails {}".format(name, check), False, log)
                continue
        code, log, summaries, failing = simulate(folder, "plant_" + name, args.proc_half[0],
                                                 None if generated else name)
        extra = None if failing is None else failing - set(LISTED)
        caught = extra is not None and any(c == check for c, _ in extra)
        record("plant {} fails {}".format(name, check), caught and code not in (0, None),
               "{} (failing: {})".format(log, "no summary" if extra is None else describe(extra)))

    # RTL FAULTS
    # Each mutant runs the clean vectors and must fail a check that is not a listed miss.
    if args.mutants:
        source = os.path.abspath(args.rtl)
        with open(source) as f:
            text = f.read()
        for number, (original, faulty) in enumerate(MUTANTS):
            label = "mutant {}".format(number)
            if text.count(original) != 1:
                record(label, False, "original text not found once: " + original)
                continue
            folder = os.path.join(build, "mutant_{}".format(number))
            os.makedirs(folder, exist_ok=True)
            changed = os.path.join(folder, TOP + ".sv")
            with open(changed, "w") as f:
                f.write(text.replace(original, faulty))
            mutant, log = compile_bench(folder, [changed if f == source else f for f in files])
            if mutant is None:
                record(label, False, "build failed, " + log)
                continue
            code, log, summaries, failing = simulate(vectors, "mutant_{}".format(number), args.proc_half[0],
                                                     program=mutant)
            # A run stopped for want of progress reports no comparison for some checks, and still
            # counts as caught when the bench's own total shows failed cases.
            extra = None if failing is None else failing - set(LISTED)
            stopped = failing is None and TOP in summaries and summaries[TOP][1] > 0
            record(label, code not in (0, None) and (bool(extra) or stopped),
                   "{} (failing: {})".format(" ".join(faulty.split())[:40] or "text removed",
                                             "run stopped, {} cases failed".format(summaries[TOP][1]) if stopped
                                             else "no summary" if extra is None else describe(extra)))

    # LONG FORM
    if args.long:
        folder = os.path.join(build, "long")
        ok, log = generate(folder, long_form=True)
        if not ok:
            record("long vectors", False, log)
            return finish()
        for half in sorted(set(args.proc_half + [12500, 3333])):
            clean_run(folder, "long_{}ps".format(half), half, timeout=1200)

    return finish()


if __name__ == "__main__":
    sys.exit(main())
