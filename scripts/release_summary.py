#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pnr_report import hold_result  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# CLOCKS
# Targets of the Receive Image Specification, Clocks. The report's constraint
# must match the target, so a target eased in the LPF or a PLL setting is caught.
CLOCKS = [
    ("proc_clk", "proc_clk", 90.0),
    ("eth_clk", "eth_clk", 125.0),
    ("rec_sclk", "rec_sclk", 150.0),
    ("adc_sclk A", "u_frontend.g_chip[0].u_capture.sclk", 105.0),
    ("adc_sclk B", "u_frontend.g_chip[1].u_capture.sclk", 105.0),
    ("adc_sclk C", "u_frontend.g_chip[2].u_capture.sclk", 105.0),
    ("eth_rxc", "eth_rxc_global", 125.0),
    ("ref_phase_clk", "ref_phase_clk", 30.0),
    ("ref_clk (monitor)", "ref_clk$TRELLIS_IO_IN", 30.0),
]
TARGET_TOLERANCE = 0.1                   # MHz; nextpnr derives 105.02 from the 210 MHz pin

# RESOURCES
# (label, Yosys cell, nextpnr cell)
RESOURCES = [
    ("LUT4", "LUT4", None),
    ("CCU2C", "CCU2C", None),
    ("logic cells", None, "TRELLIS_COMB"),
    ("registers", "TRELLIS_FF", "TRELLIS_FF"),
    ("LUT-RAM", "TRELLIS_DPR16X4", "TRELLIS_RAMW"),
    ("DP16KD", "DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D", "MULT18X18D"),
    ("EHXPLLL", "EHXPLLL", "EHXPLLL"),
    ("DCCA", "DCCA", "DCCA"),
    ("ECLKSYNCB", "ECLKSYNCB", "ECLKSYNCB"),
    ("CLKDIVF", "CLKDIVF", "CLKDIVF"),
    ("I/O", None, "TRELLIS_IO"),
]

IMAGES = [("slot", "pnr", "synth"), ("golden", "pnr-golden", "synth-golden")]


class Unreadable(Exception):
    pass


# READERS
def read_synth_stat(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no synthesis statistics {path}")
    cells = {}
    for line in open(path):
        found = re.match(r"^\s+(\d+)\s+([A-Za-z_$][\w$]*)\s*$", line)
        if found:
            cells[found.group(2)] = int(found.group(1))
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        raise Unreadable(f"{path}: no cell counts (LUT4, TRELLIS_FF) found")
    return cells


def log_utilisation(log, where):
    at = log.find("Device utilisation:")
    if at < 0:
        raise Unreadable(f"{where}: no device utilisation in the log")
    used = {}
    for line in log[at:].splitlines()[1:]:
        found = re.match(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", line)
        if not found:
            break
        used[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if "TRELLIS_COMB" not in used:
        raise Unreadable(f"{where}: device utilisation lines cannot be read")
    return used


def router_time(log):
    found = re.findall(r"Router(\d) time ([\d.]+)s", log)
    return (f"router{found[-1][0]}", float(found[-1][1])) if found else None


def unfinished_state(log):
    errors = re.findall(r"^ERROR: (.*)$", log, re.M)
    if errors:
        return "stopped with error: " + errors[-1].strip()
    progress = re.findall(r"^Info:\s+\d+ \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|", log, re.M)
    if progress:
        arcs, seconds = progress[-1]
        return f"stopped in routing with {int(arcs):,} arcs left after {float(seconds):,.0f} s"
    return "log ends before routing"


# Every global buffer must be routed onto a global network. nextpnr reports
# each routed one, and leaves a net it could not place on a network without
# any routing and without a message.
def global_networks(log, buffers):
    promoted = re.findall(r"promoting clock net (\S+) to global network", log)
    routed = {name.replace("$glbnet$", ""): int(index)
              for name, index in re.findall(r"routing clock net (\S+) using global (\d+)", log)}
    missing = [name for name in promoted if name not in routed]
    if buffers > len(routed) and not missing:
        missing = [f"{buffers - len(routed)} of {buffers} DCCA nets"]
    return routed, missing


def read_seed(folder, problems):
    name = os.path.basename(os.path.normpath(folder))
    log_path = os.path.join(folder, "nextpnr.log")
    report_path = os.path.join(folder, "report.json")
    if not os.path.isdir(folder):
        raise Unreadable(f"{folder}: no seed folder")
    if not os.path.isfile(log_path):
        raise Unreadable(f"{folder}: no nextpnr.log")
    log = open(log_path, errors="replace").read()
    finished = "Program finished normally" in log
    if not os.path.isfile(report_path):
        if finished:
            raise Unreadable(f"{folder}: nextpnr finished but left no report.json")
        return {"name": name, "finished": False, "state": unfinished_state(log)}
    try:
        report = json.load(open(report_path))
        fmax = report["fmax"]
        utilisation = {cell: (entry["used"], entry["available"]) for cell, entry in report["utilization"].items()}
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{report_path}: cannot be read ({error!r})")

    seed = {"name": name, "finished": True, "report": report, "utilisation": utilisation, "clocks": {}}
    for label, key, target in CLOCKS:
        entry = fmax.get(key)
        if not isinstance(entry, dict) or "achieved" not in entry or "constraint" not in entry:
            raise Unreadable(f"{report_path}: clock {label} ({key}) missing")
        if abs(entry["constraint"] - target) > TARGET_TOLERANCE:
            problems.append(f"{folder}: {label} constrained to {entry['constraint']:.2f} MHz, target {target:.1f}")
        seed["clocks"][label] = (entry["achieved"], entry["constraint"])

    for cell, counts in log_utilisation(log, log_path).items():
        if cell in utilisation and utilisation[cell] != counts:
            problems.append(f"{folder}: {cell} is {counts[0]} in the log and {utilisation[cell][0]} in the report")

    hold, _ = hold_result(log)
    if hold is None:
        raise Unreadable(f"{log_path}: no routed timing report, so hold was not analysed")
    seed["hold"] = hold
    seed["router"] = router_time(log)
    if seed["router"] is None:
        raise Unreadable(f"{log_path}: no router time")
    seed["globals"], missing = global_networks(log, utilisation.get("DCCA", (0, 0))[0])
    seed["unrouted"] = missing
    if missing:
        problems.append(f"{folder}: global nets left without routing: {', '.join(missing)}")
    try:
        seed["paths"] = critical_paths(report)
    except (KeyError, TypeError, IndexError, AttributeError) as error:
        raise Unreadable(f"{report_path}: critical paths cannot be read ({error!r})")
    return seed


def short_cell(cell):
    return re.split(r"_TRELLIS_|_LUT4_|_CCU2C_|_MULT18X18D|_DP16KD|\$", cell)[0]


def critical_paths(report):
    paths = {}
    for label, key, _ in CLOCKS:
        for path in report.get("critical_paths", []):
            start, end = path["from"].split(" ", 1), path["to"].split(" ", 1)
            if len(start) == 2 and len(end) == 2 and start[1] == key and end[1] == key:
                steps = path["path"]
                routing = sum(step["delay"] for step in steps if step["type"] == "routing")
                paths[label] = (sum(step["delay"] for step in steps), routing,
                                short_cell(steps[0]["from"]["cell"]),
                                short_cell(steps[-1]["to"]["cell"]) + "." + steps[-1]["to"]["port"])
    return paths


# WRITER
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(("   * - " + row[0]).rstrip())
        lines += [("     - " + cell).rstrip() for cell in row[1:]]
    return lines + [""]


def image_section(title, image, committed):
    seeds, synth = image["seeds"], image["synth"]
    finished = [seed for seed in seeds if seed["finished"]]
    lines = [title, "-" * len(title), ""]

    reference = next((seed for seed in finished if seed["name"] == f"seed{committed}"), finished[0])
    rows = []
    for label, yosys_cell, pnr_cell in RESOURCES:
        # Yosys leaves out a cell type it did not use
        row = [label, f"{synth.get(yosys_cell, 0):,}" if yosys_cell else "", "", "", ""]
        if pnr_cell and pnr_cell in reference["utilisation"]:
            used, available = reference["utilisation"][pnr_cell]
            row[2:] = [f"{used:,}", f"{available:,}", f"{100 * used / available:.0f} %" if available else ""]
        rows.append(row)
    same = all(seed["utilisation"] == reference["utilisation"] for seed in finished)
    lines += [f"Utilisation from Yosys and from nextpnr on {reference['name']}"
              + (", the same on every finished seed." if same else ". The seeds differ, see the problems below."), ""]
    lines += table(["Resource", "Yosys", "nextpnr", "Device", "Fill"], rows)

    names = [seed["name"] for seed in finished]
    rows = []
    for label, _, target in CLOCKS:
        cells = []
        for seed in finished:
            achieved, constraint = seed["clocks"][label]
            cells.append(f"{achieved:.1f}" + ("" if achieved >= constraint else " (missed)"))
        worst = min(seed["clocks"][label][0] for seed in finished)
        rows.append([label, f"{target:g}"] + cells + [f"{worst:.1f}"])
    rows.append(["hold violations", "0"] + [str(seed["hold"]) for seed in finished]
                + [str(max(seed["hold"] for seed in finished))])
    rows.append(["router time (s)", ""] + [f"{seed['router'][1]:,.0f}" for seed in finished] + [""])
    lines += ["Routed Fmax in MHz, with the worst over the finished seeds.", ""]
    lines += table(["Clock", "Target"] + names + ["Worst"], rows)

    stopped = [seed for seed in seeds if not seed["finished"]]
    if stopped:
        lines += ["Seeds that did not finish:", ""]
        lines += [f"* {seed['name']}: {seed['state']}" for seed in stopped] + [""]
    else:
        lines += ["Every seed finished.", ""]

    committed_seed = next((seed for seed in finished if seed["name"] == f"seed{committed}"), None)
    if committed_seed is None:
        lines += [f"The committed seed {committed} did not finish, so no critical paths are listed.", ""]
    else:
        paths = committed_seed["paths"]
        rows = [[label] + ([f"{paths[label][0]:.2f}", f"{paths[label][1]:.2f}",
                            f"``{paths[label][2]}``", f"``{paths[label][3]}``"]
                           if label in paths else ["", "", "not in the report", ""])
                for label, _, _ in CLOCKS]
        lines += [f"Critical path of each clock on the committed seed {committed}.", ""]
        lines += table(["Clock", "ns", "Routing ns", "Start", "End"], rows)

        rows = [[str(index), f"``{name}``"] for name, index in sorted(committed_seed["globals"].items(),
                                                                      key=lambda item: item[1])]
        rows += [["not routed", f"``{name}``"] for name in committed_seed["unrouted"]]
        lines += [f"Global networks on the committed seed {committed}.", ""]
        lines += table(["Network", "Net"], rows)
    return lines


def render(images, committed, commit, problems):
    """committed: the committed seed of each image, by image name."""
    title = "Resource and Timing Summary"
    numbers = [seed["name"].replace("seed", "") for seed in next(iter(images.values()))["seeds"]]
    seed_list = ", ".join(numbers[:-1]) + " and " + numbers[-1] if len(numbers) > 1 else numbers[0]
    lines = [".. Generated by scripts/release_summary.py, do not edit. Regenerate with "
             "python3 scripts/release_summary.py --build build --seed N --golden-seed M.", "",
             title, "=" * len(title), "",
             f"Built from commit {commit} with nextpnr-ecp5 on seeds {seed_list} of each image. "
             + ("The committed seed is seed %d." % committed["slot"] if committed["slot"] == committed["golden"]
                else "The committed seeds are slot seed %d and golden seed %d." % (committed["slot"], committed["golden"])),
             ""]
    for name, image in images.items():
        lines += image_section(f"{name.capitalize()} image", image, committed[name])
    if problems:
        lines += ["Problems", "--------", ""] + [f"* {problem}" for problem in problems] + [""]
    return "\n".join(lines)


def current_commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None


def main(argv):
    parser = argparse.ArgumentParser(description="Resource and timing summary of the release images.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--seed", type=int, default=4, help="committed seed of the slot image")
    parser.add_argument("--golden-seed", type=int, help="committed seed of the golden image (default: --seed)")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--commit", help="commit of the run (default: HEAD)")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "resource_timing.rst"))
    args = parser.parse_args(argv)

    commit = args.commit or current_commit()
    if not commit:
        print("release_summary: FAIL: the commit of the run is not known (give --commit)")
        return 1

    committed = {"slot": args.seed, "golden": args.seed if args.golden_seed is None else args.golden_seed}
    problems = []
    images = {}
    try:
        for name, pnr, synth in IMAGES:
            seeds = [read_seed(os.path.join(args.build, pnr, f"seed{number}"), problems)
                     for number in args.seeds.split()]
            if not any(seed["finished"] for seed in seeds):
                raise Unreadable(f"{os.path.join(args.build, pnr)}: no seed finished")
            images[name] = {"seeds": seeds, "synth": read_synth_stat(os.path.join(args.build, synth, "stat.txt"))}
    except Unreadable as error:
        print(f"release_summary: FAIL: {error}")
        return 1

    for name, image in images.items():
        finished = [seed for seed in image["seeds"] if seed["finished"]]
        if any(seed["utilisation"] != finished[0]["utilisation"] for seed in finished):
            problems.append(f"{name} image: utilisation differs between seeds, so they do not share one netlist")
        if not any(seed["name"] == f"seed{committed[name]}" for seed in finished):
            problems.append(f"{name} image: the committed seed {committed[name]} did not finish")

    with open(args.out, "w") as handle:
        handle.write(render(images, committed, commit, problems))
    for name, image in images.items():
        for seed in image["seeds"]:
            print(f"{name} {seed['name']}: " + ("finished" if seed["finished"] else seed["state"]))
    print(f"release_summary: wrote {args.out}")
    for problem in problems:
        print(f"release_summary: FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
