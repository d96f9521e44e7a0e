#!/usr/bin/env python3
"""Check that the first flop of every synchronizer is fed straight from a flop.

    check_sync_inputs.py NETLIST

Reads a Yosys JSON netlist after synth_ecp5 and finds the synchronizers of
the crossing cells in it: the level synchronizer cdc_bit (its flops drive
INSTANCE.chain, its input is INSTANCE.d), the reset synchronizer cdc_reset
(INSTANCE.chain beside INSTANCE.rst_in, or a chain whose first flop takes a
constant, because an inverted request leaves no rst_in net) and each
capture's marker
synchronizer (marker_sync). A first flop whose D input is driven by anything
but a TRELLIS_FF output fails, unless the input is a documented pad, a
constant or a PLL's lock output. Prints each offender with its driving cell
and source signal, then the counts. Exits 1 on an offender or a chain it
cannot place, and 2 when the netlist cannot be read or holds no
synchronizer.
"""

import json
import re
import sys

# Receive Image Specification, Crossings: the trigger pad into eth_clk crosses
# through two flops.
PADS = {"prf_trigger"}

# A PLL's LOCK output comes from the PLL's own lock detector, not from fabric
# logic, and no clock of the source side exists to register it in, so it
# enters its synchronizer directly (Crossings, status bits).
HARD_OUTPUTS = {("EHXPLLL", "LOCK"): "PLL lock"}
EXEMPT = {"pad": "a documented pad", "PLL lock": "a PLL's lock output"}

MARKER = re.compile(r"\.marker_sync$")
AUTO_NAME = re.compile(r"\$|_LUT4_|_TRELLIS_|_CCU2C_|_DPR16X4_|_PFUMX_|_L6MUX21_")


def top_module(design):
    tops = [module for module in design["modules"].values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise ValueError("expected one top module, found %d" % len(tops))
    return tops[0]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.driver, self.flop_of, self.names = {}, {}, {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port)
            if cell["type"] == "TRELLIS_FF":
                self.flop_of[cell["connections"]["Q"][0]] = name
        for port, info in module.get("ports", {}).items():
            if info["direction"] in ("input", "inout"):
                for bit in info["bits"]:
                    if isinstance(bit, int):
                        self.driver.setdefault(bit, (None, port))
        for name, net in self.nets.items():
            if net.get("hide_name"):
                continue
            wide = len(net["bits"]) > 1
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append("%s[%d]" % (name, index) if wide else name)

    def signal(self, bit, skip=(), count=1):
        """Names of a net bit written in the RTL, the deepest first, which for a
        driven output is the name inside the driving unit."""
        if not isinstance(bit, int):
            return "constant %s" % bit
        names = [name for name in self.names.get(bit, []) if name not in skip]
        plain = sorted((name for name in names if not AUTO_NAME.search(name)), key=lambda name: (-name.count("."), name))
        chosen = (plain or sorted(names))[:count]
        return " = ".join(chosen) if chosen else "net %d" % bit

    def clock(self, bit):
        names = sorted(self.names.get(bit, []), key=lambda name: (name.count("."), name))
        return names[0] if names else "net %s" % bit

    def source(self, bit):
        """(kind, description) of what drives a net bit."""
        if not isinstance(bit, int):
            return "constant", "constant %s" % bit
        cell, port = self.driver.get(bit, (None, None))
        if cell is None and port is None:
            return "undriven", "no driver"
        if cell is None:
            return ("pad" if port in PADS else "undocumented pad"), "pad %s" % port
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            return "flop", "%s %s" % (kind, cell)
        if (kind, port) in HARD_OUTPUTS:
            return HARD_OUTPUTS[(kind, port)], "%s %s.%s" % (kind, cell, port)
        return "logic", "%s %s.%s" % (kind, cell, port)

    def cell_inputs(self, cell):
        entry = self.cells[cell]
        found = []
        for port, bits in sorted(entry["connections"].items()):
            if entry.get("port_directions", {}).get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    found.append("%s %s (%s)" % (port, self.signal(bit), self.source(bit)[1]))
        return found


def synchronizers(netlist):
    """(instance, kind, first chain bit) of every synchronizer, and the chains that cannot be placed."""
    found, unplaced = [], []
    for name, net in sorted(netlist.nets.items()):
        if name.endswith(".chain"):
            instance = name[:-len(".chain")]
            first = netlist.flop_of.get(net["bits"][0])
            constant = first is not None and not isinstance(netlist.cells[first]["connections"]["DI"][0], int)
            if instance + ".d" in netlist.nets:
                kind = "level"
            elif instance + ".rst_in" in netlist.nets or constant:
                kind = "reset"
            else:
                unplaced.append(name)
                continue
        elif MARKER.search(name):
            instance, kind = name, "marker"
        else:
            continue
        found.append((instance, kind, net["bits"][0]))
    return found, unplaced


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as handle:
            netlist = Netlist(top_module(json.load(handle)))
    except (OSError, ValueError, KeyError) as error:
        print("check_sync_inputs: %s: %s" % (argv[1], error))
        return 2
    found, unplaced = synchronizers(netlist)
    if not found:
        print("check_sync_inputs: %s: no synchronizer found" % argv[1])
        return 2

    counts, kinds, offenders, exempt = {}, {}, [], []
    for instance, kind, first in found:
        kinds[kind] = kinds.get(kind, 0) + 1
        flop = netlist.flop_of.get(first) if isinstance(first, int) else None
        if flop is None:
            origin, text = netlist.source(first)
            if origin != "constant":
                offenders.append("FAIL %s: no first flop on %s (driven by %s)" % (instance, netlist.signal(first), text))
                continue
            counts["constant"] = counts.get("constant", 0) + 1
            continue
        connections = netlist.cells[flop]["connections"]
        data = connections["DI"][0]
        origin, text = netlist.source(data)
        counts[origin] = counts.get(origin, 0) + 1
        clock = netlist.clock(connections["CLK"][0])
        signal = netlist.signal(data, skip=(instance + ".d",), count=3)
        if origin in ("flop", "constant"):
            continue
        if origin in EXEMPT:
            exempt.append("exempt %s: first flop %s (%s) fed by %s, %s" % (instance, flop, clock, text, EXEMPT[origin]))
            continue
        offenders.append("FAIL %s: first flop %s (%s) fed by %s, signal %s" % (instance, flop, clock, text, signal))
        driver = netlist.driver.get(data, (None, None))[0]
        if driver is not None and origin == "logic":
            for line in netlist.cell_inputs(driver):
                offenders.append("    input %s" % line)

    for name in unplaced:
        offenders.append("FAIL %s: a chain net that is neither a level nor a reset synchronizer" % name)
    for line in offenders + exempt:
        print(line)
    failed = sum(1 for line in offenders if line.startswith("FAIL"))
    print("synchronizers: %s" % ", ".join("%d %s" % (kinds[kind], kind) for kind in sorted(kinds)))
    print("first flop fed by: %s" % ", ".join("%s %d" % (origin, counts[origin]) for origin in sorted(counts)))
    print("offenders: %d" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
