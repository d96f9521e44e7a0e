#!/usr/bin/env python3
"""Time units alone with nextpnr-ecp5 --out-of-context.

    ooc.py [--build DIR] [--only UNIT ...] [--seed N] [--jobs N]

Each unit is synthesized alone and placed and routed out of context at a
third above each of its clocks, because a full device takes that margin back.
Up to --jobs runs go side by side, one nextpnr process per unit. Writes
DIR/ooc.md with one row per unit and clock and exits 1 if a clock misses its
target or a run fails.
"""

import argparse
import concurrent.futures
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# UNITS
# name: (top module, clock MHz in the design, or MHz by clock port)
UNITS = {
    "accum_bank": ("accum_bank", 90.0),
    "gate_sched": ("gate_sched", 90.0),
    "cond_bank": ("cond_bank", 90.0),
    "weight_bank": ("weight_bank", {"clk": 90.0, "eth_clk": 125.0}),
    "router_bank": ("router_bank", 90.0),
    "record_seq": ("record_seq", 90.0),
    "reg_hub": ("reg_hub", 125.0),
    "control": ("control", {"eth_clk": 125.0, "proc_clk": 90.0}),
    "snapshot": ("snapshot", {"eth_clk": 125.0, "proc_clk": 90.0}),
    "eth_rx_parse": ("eth_rx_parse", 125.0),
    "eth_exec": ("eth_exec", 125.0),
    "eth_tx_frame": ("eth_tx_frame", 125.0),
    "eth_tx_share": ("eth_tx_share", 125.0),
    "flash_ctrl": ("flash_ctrl", 125.0),
    "adc_capture": ("adc_capture", {"dco": 105.0, "proc_clk": 90.0, "eth_clk": 125.0}),
    "frontend": ("frontend", {"adc_dco[0]": 105.0, "adc_dco[1]": 105.0, "adc_dco[2]": 105.0,
                              "proc_clk": 90.0, "eth_clk": 125.0, "ref_phase_clk": 30.0}),
    "rec_link": ("rec_link", {"rec_eclk_pll": 150.0, "proc_clk": 90.0, "eth_clk": 125.0}),
    "ql_decimator": ("ql_decimator", 90.0),
    "ql_engine": ("ql_engine", 90.0),
    "ql_regs": ("ql_regs", {"eth_clk": 125.0, "proc_clk": 90.0}),
    "ql_group": ("ql_group", {"clk": 90.0, "eth_clk": 125.0}),
    "ql_sender": ("ql_sender", 125.0),
}
MARGIN = 4.0 / 3.0

# nextpnr places the I/O and edge-clock cells only beside pads, so these units
# are run with the fabric stand-ins of flow/ooc_io_cells.sv. The divided clock
# then is the input port, and the pin-to-register and register-to-pin routes
# are not timed.
STANDINS = {"adc_capture", "frontend", "rec_link"}

# The static placer is used for every unit but the weighting bank and the
# quick-look group unit, whose EBRs and multipliers it did not legalize out of
# context (weighting bank 69,000 iterations at 50 % RAM overlap, group unit
# 19,000 iterations at 37.5 % RAM and 50 % multiplier overlap); those units use
# nextpnr's default heap placer.
PLACER = {"weight_bank": "heap", "ql_group": "heap"}


def rtl_files():
    package = os.path.join(ROOT, "rtl", "pkg", "sar_pkg.sv")
    packages = [p for p in sorted(glob.glob(os.path.join(ROOT, "rtl", "*", "*_pkg.sv"))) if p != package]
    cdc = os.path.join(ROOT, "rtl", "pkg", "cdc_lib.sv")
    rest = [p for p in sorted(glob.glob(os.path.join(ROOT, "rtl", "*", "*.sv")))
            if p not in packages + [package, cdc]]
    return [package] + packages + [cdc] + rest


def clocks_of(name):
    clocks = UNITS[name][1]
    return clocks if isinstance(clocks, dict) else {None: clocks}


def run_unit(name, build, seed):
    top = UNITS[name][0]
    targets = {port: clock * MARGIN for port, clock in clocks_of(name).items()}
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    datdir = subprocess.check_output(["yosys-config", "--datdir"], text=True).strip()
    netlist = os.path.join(folder, f"{name}.json")
    libraries = f"-v {datdir}/ecp5/cells_bb.v"
    if name in STANDINS:
        libraries = f"--allow-lib-module-redef -v {os.path.join(ROOT, 'flow', 'ooc_io_cells.sv')} {libraries}"
    script = (f"read_slang {libraries} {' '.join(rtl_files())} --top {top}; "
              f"script {os.path.join(ROOT, 'flow', 'keep_copies.ys')}; "
              f"synth_ecp5 -top {top} -nowidelut -json {netlist}")
    result = subprocess.call(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", script])
    if result != 0:
        return name, [], "synthesis failed"

    if None in targets:
        constraint = ["--freq", f"{targets[None]:.1f}"]
    else:
        sdc = os.path.join(folder, "clocks.sdc")
        with open(sdc, "w") as handle:
            for port, target in targets.items():
                handle.write(f"create_clock -period {1000.0 / target:.3f} [get_ports {{{port}}}]\n")
        constraint = ["--sdc", sdc]
    report = os.path.join(folder, "report.json")
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.call([
        "nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
        "--json", netlist, *constraint, "--seed", str(seed), "--placer", PLACER.get(name, "static"),
        "--report", report, "--log", os.path.join(folder, "nextpnr.log"), "--timing-allow-fail",
    ], stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result != 0 or not os.path.isfile(report):
        return name, [], "place and route failed"

    # Every clock in the report is checked against its own constraint
    data = json.load(open(report))
    fmax = [(clock, entry["constraint"], entry["achieved"]) for clock, entry in sorted(data.get("fmax", {}).items())]
    util = data.get("utilization", {})
    usage = ", ".join(f"{key} {util[key]['used']}" for key in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
                      if key in util)
    if len(fmax) < len(targets):
        return name, fmax, f"{len(targets)} clocks constrained, {len(fmax)} in report"
    return name, fmax, usage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "ooc"))
    parser.add_argument("--only", nargs="*", default=sorted(UNITS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    unknown = [name for name in args.only if name not in UNITS]
    if unknown:
        parser.error(f"unknown unit {', '.join(unknown)}")
    os.makedirs(args.build, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda unit: run_unit(unit, args.build, args.seed), args.only))
    lines = ["| Unit | Clock | Target MHz | Fmax MHz | Result | Resources |", "|---|---|---|---|---|---|"]
    failed = 0
    for name, fmax, note in results:
        if not fmax or len(fmax) < len(clocks_of(name)):
            lines.append(f"| {name} | - | - | - | FAILED | {note} |")
            failed += 1
            continue
        ok = all(achieved >= target for _, target, achieved in fmax)
        failed += 0 if ok else 1
        for clock, target, achieved in fmax:
            result = "met" if achieved >= target else "MISSED"
            lines.append(f"| {name} | {clock} | {target:.0f} | {achieved:.1f} | {result} | {note} |")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.build, "ooc.md"), "w") as handle:
        handle.write(text)
    print(text)
    print(f"ooc: {len(results) - failed} units passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
