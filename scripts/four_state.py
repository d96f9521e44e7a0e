#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# PLANTS
# Each removes one output's reset assignment, so the run must report that output unknown.
PLANTS = [
    ("rtl/eth/eth_top.sv", "      eth_rst_n       <= 1'b0;\n", "eth_rst_n"),
    ("rtl/link/flash_ctrl.sv", "      supervisor_kick <= 1'b0;\n", "supervisor_kick"),
]

# Receive Image Interface, pins: supervisor_kick toggles every 2**26 eth_clk cycles (0.54 s) in a build
# without SIMULATION, which this run is.
KICK_PERIOD = "2**26 eth_clk cycles (0.54 s)"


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
        return False, f"yosys failed, see {folder / 'yosys.log'}", 0.0, ""

    # COMPILE AND RUN
    binary = folder / "tb.vvp"
    sources = [elaborated] + sorted((ROOT / "tb/prims").glob("*.sv")) + [ROOT / "tb/four_state/tb_four_state.sv"]
    if step(["iverilog", "-g2012", "-s", "tb_four_state", "-o", str(binary)] + [str(p) for p in sources],
            folder / "iverilog.log") != 0:
        return False, f"iverilog failed, see {folder / 'iverilog.log'}", 0.0, ""
    log = folder / "sim.log"
    try:
        with open(log, "w") as out:
            subprocess.run(["vvp", "-n", str(binary), "+pll_lock_us=5", f"+run_us={args.run_us}"],
                           stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return False, f"timed out after {args.timeout} s", time.monotonic() - start, ""
    text = log.read_text(errors="replace")
    verdicts = [line for line in text.splitlines() if line.startswith("RESULT ")]
    if not verdicts:
        return False, f"no RESULT line, see {log}", time.monotonic() - start, text
    return verdicts[-1].startswith("RESULT PASS"), verdicts[-1][len("RESULT "):], time.monotonic() - start, text


def main():
    parser = argparse.ArgumentParser(description="Four-state run of sweepsar_top in Icarus")
    parser.add_argument("--build", type=Path, default=ROOT / "build/four_state")
    parser.add_argument("--run-us", type=int, default=40, help="simulated time in us")
    parser.add_argument("--timeout", type=int, default=1200, help="wall-clock seconds per run")
    parser.add_argument("--plant", action="store_true", help="also run the planted uninitialised registers")
    args = parser.parse_args()
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL  {tool} not found")
            return 1
    build_dir = args.build.resolve()
    bad = 0

    ok, verdict, seconds, log = four_state(ROOT, build_dir / "clean", args)
    print(f"{'PASS' if ok else 'FAIL'}  sweepsar_top outputs after reset ({seconds:.0f} s): {verdict}")
    bad += not ok

    # The kick is checked for X and Z like every other output. Its toggles are only reported,
    # because its period is far longer than the run.
    kick = re.search(r"^KICK (\d+) toggles after reset, last value (\S+)", log, re.M)
    if kick is None:
        print("FAIL  supervisor_kick: no KICK line in the run")
        bad += 1
    else:
        print(f"      supervisor_kick checked for X and Z from the reset release to {args.run_us} us: "
              f"{kick.group(1)} toggles, last value {kick.group(2)} (its toggle period is {KICK_PERIOD}, "
              "so toggling itself is not exercised here)")

    for path, plant, output in PLANTS if args.plant else []:
        copy = build_dir / f"planted_{output}"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        target = copy / path
        text = target.read_text()
        if text.count(plant) != 1:
            print(f"FAIL  planted {output}: text not found once in {path}")
            bad += 1
            continue
        target.write_text(text.replace(plant, ""))
        ok, verdict, seconds, log = four_state(copy, copy, args)
        caught = (not ok and re.match(r"FAIL \d+ unknown", verdict) is not None
                  and f"ERROR {output} is " in log)
        print(f"{'PASS' if caught else 'FAIL'}  {output} left out of reset, should fail on {output} "
              f"({seconds:.0f} s): {verdict}")
        bad += not caught

    print("all as expected" if bad == 0 else f"{bad} runs not as expected")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
