#!/usr/bin/env python3
"""Check the routed reset nets of a nextpnr run against their clocks.

    reset_tree.py RUN_DIR

Reads the detailed net timings in RUN_DIR/report.json and lists every reset
net (the RTL names each one with "rst") that reaches the reset input (LSR) of
32 or more flops, by destination clock. Nets that reach LSR from synchronous
set and reset logic carry other names and are timed as data. A reset release is a path of its clock like
any other, so its routed delay must leave the margin that unit timing asks
for: the net delay plus an allowance for clock-to-output and reset setup must
fit in three quarters of the clock period. A net on a global network (driven
by a DCCA) is judged on the route into its buffer, where the report times it,
plus the global route to its farthest load. Exits 1 when a net exceeds its
bound, and 2 when the report, its net timings or a clock period is missing.
"""

import json
import os
import re
import sys

MIN_LOADS = 32
SHARE = 0.75            # of the period, as for unit timing a third above the clock
ALLOWANCE_NS = 1.0      # clock-to-output of the driving flop and reset setup, assumed

# Receive Image Specification, Clocks
PERIODS_NS = {
    "proc_clk": 1000 / 90.0,
    "rec_sclk": 1000 / 150.0,
    "eth_clk": 8.0,
    "eth_rxc": 8.0,
    "adc_sclk": 1000 / 105.0,
}

CLOCK_NAMES = [
    (re.compile(r"proc_clk"), "proc_clk"),
    (re.compile(r"rec_sclk"), "rec_sclk"),
    (re.compile(r"eth_rxc"), "eth_rxc"),
    (re.compile(r"eth_clk"), "eth_clk"),
    (re.compile(r"g_chip\[\d\]\.u_capture\.sclk"), "adc_sclk"),
]


def clock_of(event):
    for pattern, name in CLOCK_NAMES:
        if pattern.search(event):
            return name
    return None


def buffer_inputs(nets):
    """Map each global buffer (DCCA) to the routed delay of the net into its CLKI."""
    inputs = {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            if endpoint.get("port") == "CLKI":
                inputs[endpoint["cell"]] = (net["net"], max(endpoint["delay"]))
    return inputs


def reset_nets(report):
    nets = report.get("detailed_net_timings")
    if nets is None:
        raise ValueError("report has no detailed_net_timings (run without --detailed-timing-report)")
    inputs = buffer_inputs(nets)
    rows = []
    for net in nets:
        if "rst" not in net["net"].split(".")[-1]:
            continue
        loads = [e for e in net.get("endpoints", []) if e.get("port") == "LSR"]
        if len(loads) < MIN_LOADS:
            continue
        by_clock = {}
        for endpoint in loads:
            clock = clock_of(endpoint.get("event", "") + " " + endpoint.get("clock", ""))
            if clock is None:
                clock = clock_of(net.get("event", ""))
            if clock is None:
                raise ValueError("net %s: cannot tell the clock of its loads (%s)" % (net["net"], net.get("event")))
            by_clock.setdefault(clock, []).append(max(endpoint["delay"]))
        driver = net.get("driver", "")
        is_global = driver.endswith("_global") or "DCCA" in driver
        # A net on a global network starts at its buffer; the route from the
        # synchronizer to the buffer comes first and counts with it when the
        # report times it. nextpnr 0.11 does not list the buffer input as an
        # endpoint, so that route is then named as not timed.
        feed = None
        if is_global and driver in inputs:
            feed = inputs[driver][1]
        for clock, delays in by_clock.items():
            rows.append((clock, net["net"], len(delays), (feed or 0.0) + max(delays),
                         "fabric" if not is_global else "global" if feed is not None else "global*"))
    return rows


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    path = os.path.join(argv[1], "report.json")
    try:
        with open(path) as handle:
            rows = reset_nets(json.load(handle))
    except (OSError, ValueError, KeyError) as error:
        print("reset_tree: %s: %s" % (path, error))
        return 2
    if not rows:
        print("reset_tree: %s: no reset net with %d or more loads" % (path, MIN_LOADS))
        return 2

    failed = 0
    for clock, net, loads, delay, kind in sorted(rows, key=lambda r: (r[0], -r[3])):
        bound = SHARE * PERIODS_NS[clock] - ALLOWANCE_NS
        if delay <= bound:
            verdict = "meets"
        else:
            verdict = "EXCEEDS"
            failed += 1
        print("%-9s %5d loads  %5.2f ns  bound %4.2f  %-7s %-6s %s" % (clock, loads, delay, bound, verdict, kind, net))
    print("reset nets: %d listed, %d over their bound" % (len(rows), failed))
    if any(row[4] == "global*" for row in rows):
        print("global*: the report does not time the route from the synchronizer into the buffer; "
              "the figure is the global route alone")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
