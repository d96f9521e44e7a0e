#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run folder and judge its timing.

    pnr_report.py RUN_DIR [--allow-miss]

Reads report.json and nextpnr.log in RUN_DIR, writes summary.md there and
prints it. Exits 1 when any clock misses its constraint, when hold fails,
when a crossing is over its bound, has no routed delay in the report or is
in no row of the Crossings table, when a report section is missing or when
the run did not finish, unless --allow-miss is given (used only to record a
first run's figures).
"""

import json
import os
import re
import sys

from marker_skew import BOUND_NS as MARKER_SPREAD

# CROSSINGS
# Receive Image Specification, Crossings, and the quick-look's Crossings. Each
# row names the clock pairs it uses, each with the row's bound on routed delay
# in ns, or None where the row gives none. nextpnr reports the worst path of
# every clock pair, and a worst path below a bound holds the bound for every
# path of the pair. That covers a pointer bit skew and a held word against its
# request as well, because neither can exceed the worst path. Held words and
# pointers are bounded by one destination period, rounded down as in the
# specification.
PROC, ETH, REC, RXC = "proc_clk", "eth_clk", "rec_sclk", "eth_rxc_global"
ADC = tuple(f"u_frontend.g_chip[{chip}].u_capture.sclk" for chip in range(3))
REF_PHASE, REF = "ref_phase_clk", "ref_clk$TRELLIS_IO_IN"
PAD = "<async>"
PERIOD = {PROC: 11.1, ETH: 8.0, REC: 6.7, RXC: 8.0, **{adc: 9.5 for adc in ADC}}
MARKER = "marker_skew.py"

# The trigger's route to its proc_clk flop is read from the detailed net
# timings as well, so the bound holds for the trigger even when another pad
# is the worst path into proc_clk.
TRIGGER_PORT, TRIGGER_BOUND = "prf_trigger", 14.0


def one_period(source, dest):
    return (source, dest, PERIOD[dest])


def unbounded(source, dest):
    return (source, dest, None)


def both_ways(first, second):
    return [unbounded(first, second), unbounded(second, first)]


# nextpnr times a LUT RAM read from its read address only, never from the
# write clock, so the sample FIFO's RAM write to read port has no routed path
# to judge.
UNTIMED = {"sample FIFO (x3)": "RAM write to read port not judged, nextpnr has no path from the write clock"}

DOMAIN_RESETS = (both_ways(ETH, PROC) + both_ways(ETH, REC) + both_ways(ETH, RXC) + both_ways(PROC, REC)
                 + [pair for adc in ADC for pair in both_ways(ETH, adc) + both_ways(PROC, adc)])

CROSSINGS = [
    ("sample FIFO (x3)", [one_period(adc, PROC) for adc in ADC] + [one_period(PROC, adc) for adc in ADC]),
    ("marker", [(PROC, adc, MARKER) for adc in ADC]),
    ("phase measurement result", [one_period(adc, PROC) for adc in ADC]),
    ("sample-phase sampler", [(REF_PHASE, PROC, 4.0)]),
    ("trigger pad into proc_clk", [(PAD, PROC, TRIGGER_BOUND)]),
    ("trigger pad into eth_clk", [unbounded(PAD, ETH)]),
    ("register crossing for processing status", [one_period(ETH, PROC), one_period(PROC, ETH)]),
    ("front-end configuration", [one_period(ETH, PROC)]),
    ("configuration shadow copy", [one_period(ETH, PROC), one_period(PROC, ETH)]),
    ("weight tables", [unbounded(ETH, PROC)]),
    ("snapshots", [one_period(ETH, PROC), one_period(PROC, ETH)]),
    ("drain FIFO", [one_period(PROC, REC), one_period(REC, PROC)]),
    ("recorded count", [(REC, ETH, 16.0)]),
    ("learned anchor, training request", [one_period(PROC, ETH)] + [one_period(ETH, adc) for adc in ADC]),
    ("status bits", [unbounded(adc, ETH) for adc in ADC] + [unbounded(adc, PROC) for adc in ADC]
     + [unbounded(ETH, adc) for adc in ADC] + [unbounded(PROC, ETH), unbounded(REC, ETH), unbounded(ETH, PROC)]),
    ("lane delay taps and bit slip", [unbounded(adc, ETH) for adc in ADC]),
    ("RGMII receive FIFO", [one_period(RXC, ETH), one_period(ETH, RXC)]),
    ("reference monitor", [unbounded(REF, ETH)]),
    ("edge-clock start-up", []),
    ("resets into crossings", DOMAIN_RESETS),
    ("quick-look settings", [one_period(ETH, PROC)]),
    ("quick-look idle flag", [unbounded(PROC, ETH)]),
    ("quick-look chirp spectrum store", [unbounded(ETH, PROC)]),
    ("quick-look output buffer and group header", [one_period(PROC, ETH), unbounded(ETH, PROC)]),
    ("quick-look counters", [one_period(ETH, PROC), one_period(PROC, ETH)]),
]

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("Registers", "TRELLIS_FF"),
    ("LUT-RAM slices", "TRELLIS_RAMW"),
    ("EBR (DP16KD)", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("EHXPLLL", "EHXPLLL"),
    ("ECLKSYNCB", "ECLKSYNCB"),
    ("CLKDIVF", "CLKDIVF"),
    ("I/O", "TRELLIS_IO"),
]


def routed_report(log):
    """Text of the timing report written after routing, or None."""
    at = log.rfind("Routing complete")
    if at < 0:
        return None
    tail = log[at:]
    if "Critical path report for clock" not in tail:
        return None
    return tail


def hold_result(log):
    tail = routed_report(log)
    if tail is None:
        return None, []
    found = re.search(r"(\d+) Hold/min time violations", tail)
    if not found:
        return 0, []
    paths = re.findall(r"Hold/min time violation for (?:clock|path) (.*):$", tail, re.M)
    return int(found.group(1)), sorted(set(paths))


def clock_of(event):
    """Clock name of a nextpnr timing event ('posedge $glbnet$proc_clk')."""
    words = event.replace("$glbnet$", "").split()
    return words[-1] if words else ""


def crossing_paths(log):
    """Worst routed path of every clock pair: {(from, to): (ns, from event, to event, source)}."""
    tail = routed_report(log)
    if tail is None:
        return {}
    paths = {}
    blocks = re.split(r"\nInfo: Critical path report for ", tail)
    for block in blocks[1:]:
        head = re.match(r"cross-domain path '([^']*)' -> '([^']*)':", block)
        if not head:
            continue
        totals = re.findall(r"^Info:\s+\S+\s+-?[\d.]+\s+(-?[\d.]+) ", block, re.M)
        if not totals:
            raise SystemExit(f"pnr_report: cannot read the path of {head.group(1)} -> {head.group(2)}")
        source = re.search(r"^Info:\s+\S+\s+-?[\d.]+\s+-?[\d.]+ Source (\S+)", block, re.M)
        start = head.group(1).replace("$glbnet$", "")
        end = head.group(2).replace("$glbnet$", "")
        pair = (clock_of(start), clock_of(end))
        delay = float(totals[-1])
        if pair not in paths or delay > paths[pair][0]:
            paths[pair] = (delay, start, end, source.group(1) if source else "")
    return paths


def pad_route(report, port, clock):
    """Longest routed delay from an input pad to a flop in clock, from the detailed net timings."""
    nets = report.get("detailed_net_timings")
    if nets is None:
        return None, "report has no detailed net timings (run without --detailed-timing-report)"
    delays = []
    for net in nets:
        if net.get("driver") != port + "$tr_io":
            continue
        for endpoint in net.get("endpoints", []):
            if clock_of(endpoint.get("event", "")) == clock:
                value = endpoint["delay"]
                delays.append(max(value) if isinstance(value, list) else float(value))
    if not delays:
        return None, f"no routed delay from the {port} pad to a {clock} flop in the detailed net timings"
    return max(delays), None


def plural(count, word):
    return word if count == 1 else word + "s"


def pair_text(pair):
    return f"{pair[0]} -> {pair[1]}"


def judge_crossings(paths, report):
    """Rows of the pair table and of the Crossings table, and the problems found."""
    problems = []
    bounds, rows_of = {}, {}
    for row, pairs in CROSSINGS:
        for source, dest, bound in pairs:
            rows_of.setdefault((source, dest), []).append(row)
            if isinstance(bound, float):
                bounds[(source, dest)] = min(bound, bounds.get((source, dest), bound))

    pair_lines = []
    for pair, (delay, start, end, source) in sorted(paths.items()):
        bound = bounds.get(pair)
        if bound is not None:
            reading = "within" if delay < bound else "OVER"
            if reading == "OVER":
                problems.append(f"crossing {pair_text(pair)} {delay:.2f} ns over its {bound:.1f} ns bound")
        elif pair in rows_of:
            reading = "no bound (" + ", ".join(rows_of[pair]) + ")"
        elif pair[0] == pair[1]:
            reading = "same clock, other edge (not a crossing)"
        elif pair[1] == PAD:
            reading = "pad output, outside the Crossings table"
        elif pair[0] == PAD:
            reading = "pad input, outside the Crossings table"
        else:
            reading = "UNLISTED"
            problems.append(f"crossing {pair_text(pair)} is in no row of the Crossings table")
        if pair[0] == PAD:
            reading += f", from {source}"
        pair_lines.append(f"| {start} | {end} | {delay:.2f} | {'' if bound is None else f'{bound:.1f}'} | {reading} |")

    trigger, trigger_error = pad_route(report, TRIGGER_PORT, PROC)
    if trigger_error:
        problems.append(f"trigger pad into {PROC}: {trigger_error}")
    elif trigger >= TRIGGER_BOUND:
        problems.append(f"trigger pad into {PROC}: route {trigger:.2f} ns over its {TRIGGER_BOUND:.1f} ns bound")

    row_lines, missing_rows = [], {}
    for row, pairs in CROSSINGS:
        limits = sorted({bound for _, _, bound in pairs if isinstance(bound, float)}, reverse=True)
        notes = []
        if not pairs:
            notes.append("no bound, no clock pair of its own (edge-clock controls)")
        elif any(bound == MARKER for _, _, bound in pairs):
            notes.append(f"difference between chips, judged by {MARKER}")
        elif not limits:
            found = sum(1 for source, dest, _ in pairs if (source, dest) in paths)
            notes.append(f"no bound, {found} of {len(pairs)} clock {plural(len(pairs), 'pair')} in the report")
        else:
            missing = [(source, dest) for source, dest, bound in pairs if bound is not None and (source, dest) not in paths]
            over = [(source, dest) for source, dest, bound in pairs
                    if bound is not None and (source, dest) in paths and paths[(source, dest)][0] >= bound]
            for pair in missing:
                missing_rows.setdefault(pair, []).append(row)
            if missing:
                notes.append("MISSING " + ", ".join(pair_text(pair) for pair in missing))
            if over:
                notes.append("OVER " + ", ".join(pair_text(pair) for pair in over))
            judged = [bound - paths[(source, dest)][0] for source, dest, bound in pairs
                      if bound is not None and (source, dest) in paths]
            if not missing and not over:
                notes.append(f"within on {len(judged)} clock {plural(len(judged), 'pair')}, least margin {min(judged):.2f} ns")
            if (PAD, PROC, TRIGGER_BOUND) in pairs:
                if trigger is None:
                    notes.append(f"MISSING {TRIGGER_PORT} route")
                else:
                    notes.append(f"{TRIGGER_PORT} route {trigger:.2f} ns" + (" OVER" if trigger >= TRIGGER_BOUND else ""))
        if row in UNTIMED:
            notes.append(UNTIMED[row])
        bound_text = ", ".join(f"{limit:.1f}" for limit in limits) if limits else "none"
        if any(bound == MARKER for _, _, bound in pairs):
            bound_text = f"{MARKER_SPREAD:.1f} between chips"
        row_lines.append(f"| {row} | {bound_text} | {'; '.join(notes)} |")
    for pair, rows in missing_rows.items():
        problems.append(f"no routed path {pair_text(pair)} in the report ({', '.join(rows)})")
    return pair_lines, row_lines, problems


def main(argv):
    run = argv[1]
    allow_miss = "--allow-miss" in argv
    problems = []
    report_path = os.path.join(run, "report.json")
    log_path = os.path.join(run, "nextpnr.log")
    if not os.path.isfile(report_path):
        print(f"pnr_report: no {report_path}", file=sys.stderr)
        return 1
    report = json.load(open(report_path))
    log = open(log_path).read() if os.path.isfile(log_path) else ""
    if "Program finished normally" not in log:
        problems.append("nextpnr did not finish normally")

    lines = ["| Resource | Used | Available |", "|---|---|---|"]
    util = report.get("utilization", {})
    if not util:
        problems.append("utilization section missing")
    for label, key in RESOURCES:
        entry = util.get(key, {"used": 0, "available": 0})
        lines.append(f"| {label} | {entry['used']:,} | {entry['available']:,} |")

    lines += ["", "| Clock | Target MHz | Achieved MHz | Result |", "|---|---|---|---|"]
    fmax = report.get("fmax", {})
    if not fmax:
        problems.append("fmax section missing")
    for clock, entry in sorted(fmax.items()):
        ok = entry["achieved"] >= entry["constraint"]
        lines.append(f"| {clock.replace('$glbnet$', '')} | {entry['constraint']:.1f} | "
                     f"{entry['achieved']:.1f} | {'met' if ok else 'MISSED'} |")
        if not ok:
            problems.append(f"{clock} missed: {entry['achieved']:.1f} of {entry['constraint']:.1f} MHz")

    hold, hold_lines = hold_result(log)
    if hold is None:
        problems.append("no routed timing report in the log, so hold was not analysed")
    else:
        lines += ["", f"Hold: {hold} violations" + (" (" + "; ".join(hold_lines) + ")" if hold_lines else "")]
        if hold:
            problems.append(f"{hold} hold violations")

    pair_lines, row_lines, crossing_problems = judge_crossings(crossing_paths(log), report)
    problems += crossing_problems
    if pair_lines:
        lines += ["", "| From | To | Worst path ns | Bound ns | Reading |", "|---|---|---|---|---|"] + pair_lines
    lines += ["", "| Crossing | Bound ns | Reading |", "|---|---|---|"] + row_lines

    times = re.findall(r"(\w+) time ([\d.]+)s", log)
    if times:
        lines += ["", "Tool phases: " + ", ".join(f"{name} {float(sec):.0f} s" for name, sec in times)]

    worst = []
    for path in report.get("critical_paths", []):
        delay = sum(step["delay"] for step in path["path"])
        cells = [step["to"]["cell"] for step in path["path"] if step["type"] == "routing"]
        worst.append((path["from"], path["to"], delay, cells[-1] if cells else ""))
    if worst:
        lines += ["", "| From | To | Path ns | Endpoint |", "|---|---|---|---|"]
        for start, end, delay, cell in worst:
            lines.append(f"| {start} | {end} | {delay:.2f} | {cell[:60]} |")

    lines += ["", "Result: " + ("clean" if not problems else "; ".join(problems))]
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(run, "summary.md"), "w") as handle:
        handle.write(summary)
    print(summary)
    return 0 if (not problems or allow_miss) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
