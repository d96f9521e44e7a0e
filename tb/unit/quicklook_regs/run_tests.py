#!/usr/bin/env python3
"""Lint ql_regs, run its testbench on the model's register outcomes and require every planted fault to fail."""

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
import gen_regs  # noqa: E402

TOP = "ql_regs"
PACKAGES = ["rtl/pkg/sar_pkg.sv", "rtl/pkg/cdc_lib.sv", "rtl/quicklook/ql_pkg.sv"]
SUMMARY = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$")
FAILED = re.compile(r"^FAILED (\w+) (\w+) (\d+)$")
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


def unit_sources(rtl):
    """The packages, the quick-look files other than the package and the unit, then the unit."""
    folder = os.path.join(ROOT, "rtl", "quicklook")
    rest = sorted(f for f in glob.glob(os.path.join(folder, "*.sv"))
                  if os.path.basename(f) not in ("ql_pkg.sv", TOP + ".sv"))
    return [os.path.join(ROOT, p) for p in PACKAGES] + rest + [rtl]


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


def complete(summaries):
    """Every check reported and made at least one comparison, and the total line is there."""
    return TOP in summaries and all(sum(summaries.get(check, (0, 0))) > 0 for check in CHECKS)


def describe(failing):
    return ", ".join("{} {} x{}".format(check, case, count) for (check, case), count in sorted(failing.items())) or "none"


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
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    began = time.time()
    results = []

    def record(name, ok, detail):
        results.append(ok)
        print("{:6s} {:34s} {}".format("PASS" if ok else "FAIL", name, detail), flush=True)

    def finish():
        passed = sum(results)
        failed = len(results) - passed
        print("{} passed, {} failed in {:.0f} s".format(passed, failed, time.time() - began))
        return 0 if failed == 0 and passed > 0 else 1

    rtl = os.path.abspath(args.rtl)
    if not os.path.exists(rtl):
        record(TOP + " source", False, rtl + " is missing")
        return finish()
    sources = unit_sources(rtl)
    shared = [os.path.join(ROOT, "rtl", "dsp", "mult18_reg.sv")]

    # LINT
    log = os.path.join(build, "lint.log")
    code = run(["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "rtl", "lint.vlt")] + shared + sources +
               ["--top-module", TOP], log, 300)
    record("lint " + TOP, code == 0, log)

    # BUILD
    def compile_bench(folder, files):
        log = os.path.join(folder, "build.log")
        code = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "--top-module", "tb_" + TOP, "-Mdir", os.path.join(folder, "obj"),
                    "-o", "tb_" + TOP] + shared + files + [os.path.join(HERE, "tb_ql_regs.sv")], log, 1200)
        binary = os.path.join(folder, "obj", "tb_" + TOP)
        return (binary if code == 0 and os.path.exists(binary) else None), log

    binary, log = compile_bench(build, sources)
    record("build tb_" + TOP, binary is not None, log)
    if binary is None:
        return finish()

    def vectors(name, plant):
        folder = os.path.join(build, name)
        command = [sys.executable, os.path.join(HERE, "gen_regs.py"), folder, "--seed", str(args.seed)]
        if plant:
            command += ["--plant", plant]
        code = run(command, folder + ".gen.log", 300)
        return folder if code == 0 else None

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
        record("vectors", False, os.path.join(build, "clean.gen.log"))
        return finish()
    for number, half in enumerate(args.proc_half):
        log = os.path.join(build, "clean.sim.log" if number == 0 else "clean_{}ps.sim.log".format(half))
        code, summaries, failing = simulate(binary, clean, log, half=half)
        total = summaries.get(TOP)
        unlisted = {key: count for key, count in failing.items() if key not in LISTED}
        missing = [key for key in LISTED if key not in failing]
        ok = code is not None and complete(summaries) and not unlisted and not missing and (code == 0) == (not failing)
        detail = "{} ({}; unlisted failures: {}; listed but passing: {})".format(
            log, "{} passed, {} failed".format(*total) if total else "no summary", describe(unlisted),
            ", ".join("{} {}".format(*key) for key in missing) or "none")
        if total and not complete(summaries):
            detail += "; a check made no comparison"
        record("simulate {} at {:.1f} MHz".format(TOP, 1e6 / (2 * half)), ok, detail)

    # PLANTED FAULTS
    # Each must fail its own check on a case that is not a listed miss.
    plants = [(name, check, None) for name, check in sorted(BENCH_PLANTS.items())]
    plants += [(name, "model", name) for name in sorted(gen_regs.PLANTS)]
    for name, check, generated in plants:
        folder = vectors("plant_" + name, generated) if generated else clean
        if folder is None:
            record("plant {} caught by {}".format(name, check), False, "no vectors")
            continue
        log = os.path.join(build, "plant_{}.sim.log".format(name))
        code, summaries, failing = simulate(binary, folder, log, None if generated else name)
        caught = [key for key in failing if key[0] == check and key not in LISTED]
        record("plant {} caught by {}".format(name, check), code not in (0, None) and TOP in summaries and bool(caught),
               "{} (failing: {})".format(log, describe({k: v for k, v in failing.items() if k not in LISTED})))

    # RTL FAULTS
    if args.mutants:
        for number, (file_name, original, faulty) in enumerate(MUTANTS):
            name = "mutant {} in {}".format(number, file_name)
            target = next((f for f in sources if os.path.basename(f) == file_name), None)
            text = open(target).read() if target else ""
            if text.count(original) != 1:
                record(name, False, "original text not found once: " + original)
                continue
            folder = os.path.join(build, "mutant_{}".format(number))
            os.makedirs(folder, exist_ok=True)
            source = os.path.join(folder, file_name)
            with open(source, "w") as f:
                f.write(text.replace(original, faulty))
            mutant, log = compile_bench(folder, [source if f == target else f for f in sources])
            if mutant is None:
                record(name, False, "build failed, " + log)
                continue
            log = os.path.join(folder, "sim.log")
            code, summaries, failing = simulate(mutant, clean, log)
            unlisted = {key: count for key, count in failing.items() if key not in LISTED}
            record(name, code not in (0, None) and bool(unlisted), "{} (failing: {})".format(faulty, describe(unlisted)))

    print("LISTED MISSES")
    reasons = {}
    for key, reason in sorted(LISTED.items()):
        reasons.setdefault(reason, []).append("{} {}".format(*key))
    for reason, keys in reasons.items():
        print("  {}: {}".format(", ".join(keys), reason))
    if not LISTED:
        print("  none")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
