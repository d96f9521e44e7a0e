#!/usr/bin/env python3
"""Lint, simulate and fault-inject the conditioning, weighting and routing units."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
import gen_vectors  # noqa: E402

UNITS = {
    "cond": ("cond_bank", []),
    "weight": ("weight_bank", ["+writes={folder}/writes.txt"]),
    "router": ("router_bank", []),
}
VERILATOR_WAIVERS = ["-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND", "-Wno-TIMESCALEMOD"]    # testbench only
CATEGORY_LINE = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$")

# RTL faults the clean vectors must expose (a failed check or an assertion of the unit): unit,
# original text, faulty text, and "survives" for a fault the unit's contract hides
MUTANTS = [
    ("cond", "far_q     <= far + (dup_phase[e][0] ? 36'sd8192 : 36'sd0);", "far_q     <= far + (dup_phase[e][0] ? 36'sd8191 : 36'sd0);"),
    ("cond", ": sum[17] ? 16'sh8000 : 16'sh7fff;", ": sum[17] ? 16'sh7fff : 16'sh8000;"),
    ("cond", "      if (ok_pipe[3])\n", "      if (1'b1)\n"),
    ("cond", "tap0_bank   <= tap0_bank_q;", "tap0_bank   <= eq_bank;"),
    ("cond", "tap1_bank   <= eq_bank;", "tap1_bank   <= bal_bank[e/3];"),
    ("cond", "data[1] = hist[0];", "data[1] = hist[1];"),
    ("cond", "else if (dup_phase[3*g][2] && (apply || apply_pending))", "else if (dup_phase[3*g][2] && apply)"),
    ("cond", "else if (dup_phase[3*g][2] && (apply || apply_pending))", "else if (apply || apply_pending)"),
    ("cond", "path_operand[b] = 17'($signed(path_word[b][31:16]));", "path_operand[b] = 17'($signed(path_word[b][15:0]));"),
    # A reset makes the unity set live, which reads u[n] alone, and no other set can go live before
    # 96 words have been written after the reset, so these two resets of the history are not seen.
    ("cond", "        for (int k = 0; k < EQ_TAPS-2; k++) hist[k] <= '0;\n", "        hist[0] <= '0;\n", "survives"),
    ("cond", "        pending[0] <= '0;\n", "", "survives"),
    ("cond", "(3*g+s)/CHIP_ELEMS]", "(3*g+s)/3]"),
    ("weight", "== 9'd511 ? 9'd511 :", "== 9'd511 ? 9'd0 :"),
    ("weight", "base[1].i, 15'h4000", "base[1].i, 15'h0000"),
    ("weight", " && cond.chip_ok[e/CHIP_ELEMS]", ""),
    ("weight", "if (dup_phase[e][0]) product_k1 <= 34'(product) + 34'sd8192;", "if (dup_phase[e][0]) product_k1 <= 34'(product);"),
    ("weight", ": combined[19] ? 18'sh20000 : 18'sh1ffff;", ": combined[19] ? 18'sh20000 : 18'sh1fffe;"),
    ("weight", "table_word <= page[e] ? table_out[2*e+1] : table_out[2*e];", "table_word <= table_out[2*e];"),
    ("router", "== 2'(b);", "== 2'(b ^ 1);"),
]


def run(command, log, timeout):
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            f.write("\ntimed out after {} s\n".format(timeout))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(os.environ.get("DSP_BUILD", "/var/cache/sweepsar/dsp"), "tests"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", nargs="*", default=sorted(UNITS))
    parser.add_argument("--mutants", action="store_true", help="also build each RTL fault and require a failure")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    results = []

    def record(name, ok, detail):
        results.append(ok)
        print("{:6s} {:40s} {}".format("PASS" if ok else "FAIL", name, detail), flush=True)

    package = os.path.join(ROOT, "rtl", "pkg", "sar_pkg.sv")
    mult = os.path.join(ROOT, "rtl", "dsp", "mult18_reg.sv")
    for unit in args.units:
        top, extra = UNITS[unit]
        rtl = os.path.join(ROOT, "rtl", "dsp", top + ".sv")
        tb = os.path.join(HERE, "tb_" + top + ".sv")

        # LINT
        log = os.path.join(args.build, "lint_{}.log".format(top))
        code = run(["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "rtl", "lint.vlt"),
                    package, mult, rtl, "--top-module", top], log, 300)
        record("lint " + top, code == 0, log)

        # BUILD
        objects = os.path.join(args.build, "obj_" + top)
        log = os.path.join(args.build, "build_{}.log".format(top))
        code = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal"] + VERILATOR_WAIVERS +
                   ["--top-module", "tb_" + top, "-Mdir", objects, "-o", "tb_" + top, package, mult, rtl, tb], log, 1200)
        binary = os.path.join(objects, "tb_" + top)
        record("build tb_" + top, code == 0 and os.path.exists(binary), log)
        if code != 0:
            continue

        def simulate(folder, corrupt, vectors=unit, options=()):
            os.makedirs(folder, exist_ok=True)
            generate_log = os.path.join(folder + ".gen.log")
            command = [sys.executable, os.path.join(HERE, "gen_vectors.py"), vectors, folder, "--seed", str(args.seed)]
            if corrupt:
                command += ["--corrupt", corrupt]
            if run(command, generate_log, 600) != 0:
                return None, generate_log, {}
            sim_log = os.path.join(folder + ".sim.log")
            plusargs = ["+stim={}/stim.txt".format(folder), "+expected={}/expected.txt".format(folder)]
            plusargs += [p.format(folder=folder) for p in extra] + list(options)
            code = run([binary] + plusargs, sim_log, 600)
            return code, sim_log, categories(sim_log)

        # CLEAN RUN
        folder = os.path.join(args.build, unit, "clean")
        code, log, found = simulate(folder, None)
        total = found.get(top)
        ok = code == 0 and total is not None and total[0] > 0 and total[1] == 0
        record("simulate " + top, ok, "{} ({})".format(log, "{} passed, {} failed".format(*total) if total else "no summary"))

        # DELIBERATE FAULTS
        # Each spoiled expected file must fail its own check and no other.
        for kind in gen_vectors.CORRUPTIONS[unit]:
            folder = os.path.join(args.build, unit, "corrupt_" + kind)
            code, log, found = simulate(folder, kind)
            failing = sorted(name for name, (_, failed) in found.items() if failed > 0 and name != top)
            if kind in gen_vectors.STIMULUS_FAULTS:
                with open(log) as f:
                    text = f.read()
                if "Assertion failed" in text and gen_vectors.STIMULUS_FAULTS[kind] in text:
                    failing = ["assertion"]
                ok = code not in (0, None) and failing == ["assertion"]
            else:
                ok = code not in (0, None) and failing == [kind]
            record("fault {} in {}".format(kind, top), ok, "{} (failing checks: {})".format(log, ", ".join(failing) or "none"))

        # APPLY RIGHT BEHIND THE LAST WORD
        # The beats near each apply may follow any of the switch samples the
        # generator allows, and the spoiled run gives two beats of one apply
        # different switch samples.
        if unit == "cond":
            options = ["+candidates={}".format(gen_vectors.SWITCH_CANDIDATES)]
            folder = os.path.join(args.build, unit, "apply")
            code, log, found = simulate(folder, None, "cond_apply", options)
            total = found.get(top)
            ok = code == 0 and total is not None and total[0] > 0 and total[1] == 0
            record("simulate {} apply behind word 95".format(top), ok,
                   "{} ({})".format(log, "{} passed, {} failed".format(*total) if total else "no summary"))
            for kind in gen_vectors.CORRUPTIONS["cond_apply"]:
                folder = os.path.join(args.build, unit, "apply_" + kind)
                code, log, found = simulate(folder, kind, "cond_apply", options)
                failing = sorted(name for name, (_, failed) in found.items() if failed > 0 and name != top)
                ok = code not in (0, None) and failing == ["y"]
                record("fault {} in {} apply".format(kind, top), ok,
                       "{} (failing checks: {})".format(log, ", ".join(failing) or "none"))

    # RTL FAULTS
    # Each mutant runs the clean vectors and must fail.
    if args.mutants:
        for number, (unit, original, faulty, *survives) in enumerate(MUTANTS):
            if unit not in args.units:
                continue
            top, extra = UNITS[unit]
            with open(os.path.join(ROOT, "rtl", "dsp", top + ".sv")) as f:
                text = f.read()
            name = "mutant {} in {}".format(number, top)
            if text.count(original) != 1:
                record(name, False, "original text not found once: " + original.strip())
                continue
            folder = os.path.join(args.build, "mutant_{}".format(number))
            os.makedirs(folder, exist_ok=True)
            rtl = os.path.join(folder, top + ".sv")
            with open(rtl, "w") as f:
                f.write(text.replace(original, faulty))
            log = os.path.join(folder, "build.log")
            code = run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal"] + VERILATOR_WAIVERS +
                       ["--top-module", "tb_" + top, "-Mdir", os.path.join(folder, "obj"), "-o", "tb", package, mult, rtl,
                        os.path.join(HERE, "tb_" + top + ".sv")], log, 1200)
            if code != 0:
                record(name, False, "build failed, " + log)
                continue
            vectors = os.path.join(args.build, unit, "clean")
            plusargs = ["+stim={}/stim.txt".format(vectors), "+expected={}/expected.txt".format(vectors)]
            plusargs += [p.format(folder=vectors) for p in extra]
            log = os.path.join(folder, "sim.log")
            code = run([os.path.join(folder, "obj", "tb")] + plusargs, log, 600)
            total = categories(log).get(top)
            with open(log) as f:
                asserted = "Assertion failed" in f.read()
            if survives:
                ok = code == 0 and total is not None and total[1] == 0
                name += " (expected to survive)"
            else:
                ok = code not in (0, None) and ((total is not None and total[1] > 0) or asserted)
            outcome = "{} failed".format(total[1]) if total else ("assertion" if asserted else "no summary")
            record(name, ok, "{} ({})".format(faulty.strip()[:40] or "line removed", outcome))

    passed = sum(results)
    failed = len(results) - passed
    print("{} passed, {} failed".format(passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
