#!/usr/bin/env python3
"""Name the global buffers of a synthesized netlist so that nextpnr gives each one a network.

    order_globals.py IN_JSON OUT_JSON

nextpnr-ecp5 0.11 hands out the sixteen global networks in the order in which
it meets the DCCA cells, and it meets them in the reverse of the order in
which it read them: the cell read first is met last. A buffer whose loads
include anything but flip-flop clocks, LUT-RAM write clocks and I/O register
clocks (a memory or multiplier clock, a reset pin, a PLL input) can only use
networks 0 to 7; one that finds those taken is left without routing and with
no message. A clock-only buffer takes the lowest free network of all sixteen,
so a clock-only buffer met early takes a network that a reset needs.

The netlist reader takes cells in name order. This script renames every DCCA
cell so that the clock-only buffers sort first ("!global.clock.<name>") and
the others next ("!global.fabric.<name>"), which makes nextpnr meet the others
first: they take networks 0 to 7 and the clock-only buffers take 8 and up.
Cells are written in name order too. Nothing but the DCCA names changes.

Exits 1, writing nothing, when more than eight buffers have such loads, when
there are more than sixteen buffers, or when a net with five or more clock
loads has no buffer (nextpnr would add one ahead of the named buffers, and it
would take network 0). Exits 2 when the netlist cannot be read.
"""

import json
import sys

FABRIC_NETWORKS = 8
NETWORKS = 16
PROMOTE_LOADS = 5          # nextpnr promotes a net with this many clock loads

# (cell type, port) pairs that nextpnr counts as clock loads once packed
CLOCK_PORTS = {
    ("TRELLIS_FF", "CLK"),
    ("TRELLIS_DPR16X4", "WCK"),
    ("IDDRX1F", "SCLK"), ("IDDRX2F", "SCLK"),
    ("ODDRX1F", "SCLK"), ("ODDRX2F", "SCLK"),
}

CLOCK_PREFIX = "!global.clock."
FABRIC_PREFIX = "!global.fabric."


def top_module(netlist):
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items()
            if set(str(module.get("attributes", {}).get("top", "0"))) - {"0"}]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")
    return tops[0]


def loads_by_bit(module):
    """Map each net bit to the (cell type, port) pairs that read it."""
    loads = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((cell["type"], port))
    for port in module.get("ports", {}).values():
        if port.get("direction") == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append(("<top output>", "pad"))
    return loads


def classify(module):
    """Return (clock-only buffer names, other buffer names, unbuffered clock nets)."""
    loads = loads_by_bit(module)
    clock_only, fabric, buffered = [], [], set()
    for name, cell in module["cells"].items():
        if cell["type"] != "DCCA":
            continue
        bits = cell["connections"].get("CLKO", [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise ValueError(f"DCCA {name} has no driven output")
        buffered.add(bits[0])
        users = loads.get(bits[0], [])
        if users and all(user in CLOCK_PORTS for user in users):
            clock_only.append(name)
        else:
            fabric.append(name)
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = name
    unbuffered = []
    for bit, users in loads.items():
        if bit in buffered:
            continue
        count = sum(1 for user in users if user in CLOCK_PORTS)
        if count >= PROMOTE_LOADS:
            unbuffered.append((bit, drivers.get(bit, "<input port>"), count))
    return clock_only, fabric, unbuffered


def net_name(module, bit):
    for name, net in module.get("netnames", {}).items():
        if net["bits"] == [bit]:
            return name
    return f"bit {bit}"


def reorder(netlist):
    """Rename the DCCA cells in place; return (clock-only, fabric, errors)."""
    module = netlist["modules"][top_module(netlist)]
    clock_only, fabric, unbuffered = classify(module)
    errors = []
    if len(fabric) > FABRIC_NETWORKS:
        errors.append(f"{len(fabric)} buffers drive more than clocks, {FABRIC_NETWORKS} networks reach "
                      f"such loads: {', '.join(sorted(fabric))}")
    if len(clock_only) + len(fabric) > NETWORKS:
        errors.append(f"{len(clock_only) + len(fabric)} buffers, {NETWORKS} global networks")
    for bit, driver, count in unbuffered:
        errors.append(f"net {net_name(module, bit)} (driver {driver}) has {count} clock loads and no "
                      f"DCCA; nextpnr would add one that takes network 0")
    renamed = {}
    for name, cell in module["cells"].items():
        if name in clock_only:
            name = CLOCK_PREFIX + name
        elif name in fabric:
            name = FABRIC_PREFIX + name
        renamed[name] = cell
    module["cells"] = {name: renamed[name] for name in sorted(renamed)}
    return clock_only, fabric, errors


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as handle:
            netlist = json.load(handle)
        clock_only, fabric, errors = reorder(netlist)
    except (OSError, ValueError, KeyError) as exc:
        print(f"order_globals: cannot read {argv[1]}: {exc}")
        return 2
    for name in sorted(fabric):
        print(f"order_globals: networks 0-7: {name}")
    for name in sorted(clock_only):
        print(f"order_globals: networks 8-15: {name}")
    if errors:
        for error in errors:
            print(f"order_globals: FAIL {error}")
        return 1
    with open(argv[2], "w") as handle:
        json.dump(netlist, handle)
    print(f"order_globals: {len(fabric)} buffers on networks 0-7, {len(clock_only)} on 8-15")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
