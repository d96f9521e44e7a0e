#!/usr/bin/env python3
"""Build tb_line with Verilator and run every case, then every case again with a corrupted
expectation, which must fail, and the runs on bad input, which must trip their assertion."""
import argparse
import os
import subprocess
import sys

CASES = ["basic", "half_open", "straddle", "overlap", "commit_earlier", "late", "skipped",
         "empty", "no_buffer", "table_full", "saturation", "chip_fault", "slip",
         "dropout", "cond_change", "resume", "resume_empty", "weight_pos", "stress", "full_line",
         "order_queue", "order_queue_long"]

# runs on bad input: case, plusargs, the assertion message that must appear
NEGATIVE = [
    ("bad_refill", [], "ended before its refill"),
    ("bad_skip", [], "SKIPPED of lane"),
    ("bad_order", [], "order queue overflow"),
    ("bad_run", [], "run closed while the pulse table is full"),
    ("basic", ["+bad_beat_phase"], "beat off sample phase 0"),
    ("basic", ["+bad_trig_phase"], "trigger off the beat cycle"),
    ("basic", ["+bad_trig_age"], "out of elapsed range"),
    ("basic", ["+bad_trig_delay"], "came with TRIG_DELAY stamp"),
    ("basic", ["+bad_route_addr"], "while its sum is in flight"),
    ("basic", ["+bad_route_early"], "used before its reset clear"),
    ("basic", ["+bad_route_skip"], "does not follow"),
    ("basic", ["+bad_route_active"], "accumulates while it drains"),
    ("basic", ["+bad_drain"], "drained on a decision no longer true"),
]

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
SOURCES = ["rtl/pkg/sar_pkg.sv", "rtl/line/gate_pkg.sv", "rtl/line/accum_bank.sv",
           "rtl/line/gate_sched.sv", "rtl/line/record_seq.sv", "rtl/line/line_core.sv",
           "tb/unit/line/tb_line.sv"]


def build(build_dir):
    cmd = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", "2",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_line", "-Mdir", build_dir,
           "-I" + os.path.join(ROOT, "tb/unit/line"), "-o", "tb_line"]
    cmd += [os.path.join(ROOT, f) for f in SOURCES]
    result = subprocess.run(cmd, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        sys.exit("build failed")


def run(build_dir, case, extra):
    try:
        result = subprocess.run([os.path.join(build_dir, "tb_line"), "+case=" + case] + extra,
                                capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, "timeout"
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    verdict = [l for l in lines if l.startswith("PASS") or l.startswith("FAIL")]
    first_error = next((l for l in lines if "ERROR" in l or "%Error" in l), "")
    passed = result.returncode == 0 and verdict != [] and verdict[-1].startswith("PASS") \
        and first_error == ""
    return passed, (verdict[-1] if verdict else "no verdict") + (" | " + first_error if first_error else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="/var/cache/sweepsar/line/tb")
    parser.add_argument("--stall", action="store_true", help="random drain back-pressure")
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()
    args.cases_given = args.cases != CASES
    os.makedirs(args.build, exist_ok=True)
    build(args.build)
    extra = ["+stall"] if args.stall else []
    failed = 0
    for case in args.cases:
        ok, text = run(args.build, case, extra)
        bad_ok, bad_text = run(args.build, case, extra + ["+mutate"])
        status = "pass" if ok else "FAIL"
        mutant = "caught" if not bad_ok else "NOT CAUGHT"
        if not ok or bad_ok:
            failed += 1
        print(f"{case:16s} {status:5s} mutant {mutant:11s} {text}")
    if not args.cases_given:
        for case, plusargs, message in NEGATIVE:
            try:
                result = subprocess.run([os.path.join(args.build, "tb_line"), "+case=" + case] + plusargs,
                                        capture_output=True, text=True, timeout=300)
                text = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                text = "timeout"
            ok = message in text
            if not ok:
                failed += 1
            label = case + " " + " ".join(plusargs)
            print(f"{label:32s} {'tripped' if ok else 'NOT TRIPPED'}: {message}")
        total = len(args.cases) + len(NEGATIVE)
    else:
        total = len(args.cases)
    print(f"{total - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
