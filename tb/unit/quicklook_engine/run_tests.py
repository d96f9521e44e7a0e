#!/usr/bin/env python3
"""Lint ql_engine, run its testbench on the model's lines and require every planted fault to fail."""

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
import gen_vectors  # noqa: E402

# RTL faults the clean schedule must expose: file, original text, faulty text
MUTANTS = [
    ("ql_rotate.sv", "if (r > 22'sd131071)       return 18'sd131071;", "if (1'b0) return 18'sd131071;"),
    ("ql_butterfly.sv", "shifted = v >>> 1;  half = v[0];", "shifted = v >>> 1;  half = 1'b0;"),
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
CATEGORY_LINE = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$")
TOP = "ql_engine"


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


def categories(log):
    found = {}
    with open(log) as f:
        for line in f:
            match = CATEGORY_LINE.match(line.strip())
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def verdict(code, found):
    """Checks that failed, or None when the run gave no complete summary."""
    if code is None or TOP not in found or any(c not in found for c in gen_vectors.CATEGORIES):
        return None
    if any(found[c][0] + found[c][1] == 0 for c in gen_vectors.CATEGORIES):
        return None
    return sorted(c for c in gen_vectors.CATEGORIES if found[c][1] > 0)


# the quick-look units share the registered multiplier of the sample path, and the register
# block the bus types and the crossing cells
PACKAGES = [os.path.join(ROOT, "rtl", "pkg", "sar_pkg.sv")]
SHARED = [os.path.join(ROOT, "rtl", "dsp", "mult18_reg.sv"), os.path.join(ROOT, "rtl", "pkg", "cdc_lib.sv")]


def sources(rtl_dir):
    package = os.path.join(rtl_dir, "ql_pkg.sv")
    rest = sorted(f for f in glob.glob(os.path.join(rtl_dir, "*.sv")) if f != package)
    return PACKAGES + [package] + rest + SHARED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "quicklook_engine"))
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl", "quicklook"))
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    began = time.time()

    results = []

    def record(name, ok, detail):
        results.append(ok)
        print("{:6s} {:34s} {}".format("PASS" if ok else "FAIL", name, detail), flush=True)

    files = sources(os.path.abspath(args.rtl_dir))
    missing = [f for f in files if not os.path.exists(f)]
    if missing or not any(os.path.basename(f) == TOP + ".sv" for f in files):
        record("sources", False, "missing " + ", ".join(missing or [TOP + ".sv"]))
        print("{} passed, {} failed".format(sum(results), len(results) - sum(results)))
        return 1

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
                   [os.path.join(HERE, "tb_ql_engine.sv")], log, 1200)
        binary = os.path.join(folder, "obj", "tb_" + TOP)
        return (binary if code == 0 and os.path.exists(binary) else None), log

    binary, log = compile_bench(build, files)
    record("build tb_" + TOP, binary is not None, log)
    if binary is None:
        print("{} passed, {} failed".format(sum(results), len(results) - sum(results)))
        return 1

    def simulate(folder, plant):
        generate_log = folder + ".gen.log"
        command = [sys.executable, os.path.join(HERE, "gen_vectors.py"), folder]
        if plant:
            command += ["--plant", plant]
        if run(command, generate_log, 300) != 0:
            return None, generate_log, {}
        log = folder + ".sim.log"
        code = run([binary, "+vectors=" + folder], log, 300)
        return code, log, categories(log)

    # CLEAN RUN
    code, log, found = simulate(os.path.join(build, "clean"), None)
    failing = verdict(code, found)
    total = found.get(TOP)
    record("simulate " + TOP, code == 0 and failing == [],
           "{} ({})".format(log, "{} passed, {} failed".format(*total) if total else "no summary"))

    # PLANTED FAULTS
    # Each must fail the one check named for it and no other.
    for plant, check in sorted(gen_vectors.PLANTS.items()):
        code, log, found = simulate(os.path.join(build, "plant_" + plant), plant)
        failing = verdict(code, found)
        record("plant {} fails {}".format(plant, check), code not in (0, None) and failing == [check],
               "{} (failing checks: {})".format(log, "no summary" if failing is None else ", ".join(failing) or "none"))

    # RTL FAULTS
    # Each mutant runs the clean schedule and must fail.
    if args.mutants:
        vectors = os.path.join(build, "clean")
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
            mutant_binary, log = compile_bench(folder, [changed if f == source else f for f in files])
            if mutant_binary is None:
                record(label, False, "build failed, " + log)
                continue
            log = os.path.join(folder, "sim.log")
            code = run([mutant_binary, "+vectors=" + vectors], log, 300)
            failing = verdict(code, categories(log))
            record(label, code not in (0, None) and bool(failing),
                   "{} (failing checks: {})".format(faulty.strip()[:40] or "text removed",
                                                    "no summary" if failing is None else ", ".join(failing) or "none"))

    passed = sum(results)
    failed = len(results) - passed
    print("{} passed, {} failed in {:.0f} s".format(passed, failed, time.time() - began))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
