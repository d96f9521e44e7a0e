#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PLANT_FILE = "rtl/eth/eth_top.sv"
PLANT_TEXT = "      eth_rst_n       <= 1'b0;\n"


def rtl_files(root):
    first = [root / "rtl/pkg/sar_pkg.sv", root / "rtl/line/gate_pkg.sv", root / "rtl/link/link_pkg.sv",
             root / "rtl/pkg/cdc_lib.sv", root / "rtl/quicklook/ql_pkg.sv"]
    return first + sorted(p for p in root.glob("rtl/*/*.sv") if p not in first)


def step(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def four_state(rtl_root, folder, args):
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # ELABORATION
    # Icarus 13 does not read the RTL as written, so it runs the Yosys elaboration, unoptimized.
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    elaborated = folder / "sweepsar_rtl.v"
    script = (f"read_slang -v {datdir}/ecp5/cells_bb.v {' '.join(str(p) for p in rtl_files(rtl_root))} "
              f"--top sweepsar_top; proc; bmuxmap; demuxmap; bwmuxmap; write_verilog -noattr {elaborated}")
    if step(["yosys", "-q", "-p", script], folder / "yosys.log") != 0:
        return False, f"yosys failed, see {folder / 'yosys.log'}", 0.0

    # COMPILE AND RUN
    binary = folder / "tb.vvp"
    sources = [elaborated] + sorted((ROOT / "tb/prims").glob("*.sv")) + [ROOT / "tb/four_state/tb_four_state.sv"]
    if step(["iverilog", "-g2012", "-s", "tb_four_state", "-o", str(binary)] + [str(p) for p in sources],
            folder / "iverilog.log") != 0:
        return False, f"iverilog failed, see {folder / 'iverilog.log'}", 0.0
    log = folder / "sim.log"
    try:
        with open(log, "w") as out:
            subprocess.run(["vvp", "-n", str(binary), "+pll_lock_us=5", f"+run_us={args.run_us}"],
                           stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return False, f"timed out after {args.timeout} s", time.monotonic() - start
    verdicts = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("RESULT ")]
    if not verdicts:
        return False, f"no RESULT line, see {log}", time.monotonic() - start
    return verdicts[-1].startswith("RESULT PASS"), verdicts[-1][len("RESULT "):], time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Four-state run of sweepsar_top in Icarus")
    parser.add_argument("--build", type=Path, default=ROOT / "build/four_state")
    parser.add_argument("--run-us", type=int, default=40, help="simulated time in us")
    parser.add_argument("--timeout", type=int, default=1200, help="wall-clock seconds per run")
    parser.add_argument("--plant", action="store_true", help="also run the planted uninitialised register")
    args = parser.parse_args()
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL  {tool} not found")
            return 1
    build_dir = args.build.resolve()
    bad = 0

    ok, verdict, seconds = four_state(ROOT, build_dir / "clean", args)
    print(f"{'PASS' if ok else 'FAIL'}  sweepsar_top outputs after reset ({seconds:.0f} s): {verdict}")
    bad += not ok

    if args.plant:
        copy = build_dir / "planted"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        target = copy / PLANT_FILE
        text = target.read_text()
        if text.count(PLANT_TEXT) != 1:
            print(f"FAIL  planted register: text not found once in {PLANT_FILE}")
            return 1
        target.write_text(text.replace(PLANT_TEXT, ""))
        ok, verdict, seconds = four_state(copy, copy, args)
        caught = not ok and re.match(r"FAIL \d+ unknown", verdict) is not None
        print(f"{'PASS' if caught else 'FAIL'}  eth_rst_n left out of reset, should fail ({seconds:.0f} s): {verdict}")
        bad += not caught

    print("all as expected" if bad == 0 else f"{bad} runs not as expected")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
