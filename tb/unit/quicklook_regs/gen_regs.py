#!/usr/bin/env python3
"""Register accesses and resets for the ql_regs testbench, with the outcomes of the quick-look model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)
from model import quicklook as ql  # noqa: E402

SAMPLE_PS = 100000 / 3                 # one sample, three proc_clk cycles at 90 MHz
SETTLE = 300                           # samples after a QL_CONTROL write or a reset release, past every bound
STEP = 1                               # samples between ordinary accesses

RW = [ql.QL_CONTROL, ql.QL_MULTILOOK, ql.QL_SCALE, ql.QL_DEST_MAC_HI, ql.QL_DEST_MAC_LO, ql.QL_DEST_IP,
      ql.QL_DEST_PORT]
RO = [ql.QL_STATUS, ql.QL_GROUPS_SENT, ql.QL_DATAGRAMS_SENT, ql.QL_LINES_TAKEN, ql.QL_LINES_SKIPPED,
      ql.QL_GROUPS_DROPPED]
WINDOW = (0x300000, 0x30C000)
SPECTRUM_END = ql.QL_SPECTRUM + 4 * ql.POINTS

# planted faults in the expected outcomes, each of which the model check must catch
PLANTS = {
    "range_edge": "N x B = 31 expected to be refused",
    "scale_edge": "OS = 35 expected to be refused",
    "mask": "QL_DEST_PORT expected to read back bit 16",
    "hole": "a read of 0x300028 expected to answer OK",
}

# corners every run must reach
REQUIRED = ["multilook %d x %d" % (looks, 1 << bins) for bins, looks in ((0, 31), (1, 15), (2, 7), (3, 3))] + \
    ["multilook refused %d x %d" % (looks, 1 << bins) for bins, looks in ((0, 32), (1, 16), (2, 8), (3, 4))] + \
    ["multilook refused N = 0", "scale OS 35", "scale refused OS 36", "scale refused OS 63",
     "read every register", "write every read-only register", "hole below 0x300100", "hole above 0x300108",
     "spectrum read", "spectrum write while enabled", "spectrum write while disabled", "first spectrum bin",
     "last spectrum bin", "below the window", "above the window", "address alias",
     "counter read in processing reset", "spectrum write in processing reset", "Ethernet reset",
     "register kept through a processing reset", "unaligned address"]


class Vectors:

    def __init__(self, seed, plant):
        self.rng = random.Random(seed)
        self.plant = plant
        self.events = []               # model events
        self.rows = []                 # (event index or None, text)
        self.time = 0.0
        self.corners = set()
        self.name = "start"
        self.enabled = 0

    def case(self, name):
        self.name = name
        self.rows.append((None, "case %s" % name))

    def wait(self, samples):
        self.time += samples

    def access(self, we, address, data=0, step=STEP):
        self.time += step
        if we:
            self.events.append((self.time, "wr", address, data))
            if address == ql.QL_CONTROL:
                self.enabled = data & 1
        else:
            self.events.append((self.time, "rd", address))
        self.rows.append((len(self.events) - 1, (we, address, data, self.name)))

    def write(self, address, data, step=STEP):
        self.access(1, address, data, step)

    def read(self, address, step=STEP):
        self.access(0, address, 0, step)

    def reset(self, domain, samples):
        """The processing domain is held for the given samples, and by an Ethernet reset too."""
        self.time += STEP
        self.events.append((self.time, "reset", domain, samples))
        self.rows.append((None, "assert %s %d" % (domain, round(self.time * SAMPLE_PS))))
        self.hold_end = self.time + samples

    def release(self):
        self.time = max(self.time, self.hold_end) + STEP
        self.rows.append((None, "release %d" % round(self.time * SAMPLE_PS)))

    # CASES

    def reset_values(self):
        self.case("reset_values")
        for address in RW + RO:
            self.read(address)
        self.corners.add("read every register")

    def fields(self):
        self.case("fields")
        for address in [ql.QL_DEST_MAC_HI, ql.QL_DEST_MAC_LO, ql.QL_DEST_IP, ql.QL_DEST_PORT]:
            for data in [0xFFFFFFFF, 0, 0xA5A5A5A5, 0x5A5A5A5A] + [self.rng.getrandbits(32) for _ in range(4)]:
                self.write(address, data)
                self.read(address)
        for data in [0xFFFFFC01, 0x0000_0213, 0xFFFF_F003, 0x0000_0101]:
            self.write(ql.QL_MULTILOOK, data)
            self.read(ql.QL_MULTILOOK)
        for data in [0xFFFF_E33F, 0xFFFF_C000, 0x0000_2320, 0x0000_0E20]:
            self.write(ql.QL_SCALE, data)
            self.read(ql.QL_SCALE)
        for data in [0xFFFF_FFFE, 0x0000_0000]:
            self.write(ql.QL_CONTROL, data)
            self.read(ql.QL_CONTROL)
        self.wait(SETTLE)

    def multilook(self):
        self.case("multilook")
        fields = list(range(1024))
        self.rng.shuffle(fields)
        for value in fields:
            looks, bins = value & 0xFF, value >> 8
            junk = self.rng.getrandbits(22) << 10 if self.rng.random() < 0.5 else 0
            self.write(ql.QL_MULTILOOK, junk | value)
            self.read(ql.QL_MULTILOOK)
            if looks == 0:
                self.corners.add("multilook refused N = 0")
            elif looks << bins == 31 or looks == 31 >> bins:
                self.corners.add("multilook %d x %d" % (looks, 1 << bins))
            if looks == (31 >> bins) + 1:
                self.corners.add("multilook refused %d x %d" % (looks, 1 << bins))

    def scale(self):
        self.case("scale")
        shifts = list(range(64))
        self.rng.shuffle(shifts)
        for out_shift in shifts:
            junk = self.rng.getrandbits(16) << 16 | self.rng.getrandbits(2) << 14 | self.rng.getrandbits(2) << 6
            self.write(ql.QL_SCALE, junk | out_shift << 8 | self.rng.getrandbits(6))
            self.read(ql.QL_SCALE)
            if out_shift in (35, 36, 63):
                self.corners.add("scale OS 35" if out_shift == 35 else "scale refused OS %d" % out_shift)

    def decode(self):
        self.case("decode")
        for address in RO:
            self.write(address, self.rng.getrandbits(32))
        self.corners.add("write every read-only register")
        registers = set(RW + RO)
        for address in range(0x300000, 0x300200, 4):
            if address not in registers:
                self.read(address)
                self.write(address, self.rng.getrandbits(32))
                self.corners.add("hole below 0x300100" if address < 0x300100 else "hole above 0x300108")
        for _ in range(64):
            address = self.rng.randrange(0x300200, ql.QL_SPECTRUM, 4)
            self.access(self.rng.getrandbits(1), address, self.rng.getrandbits(32))
        for address in [ql.QL_SPECTRUM, SPECTRUM_END - 4] + [self.rng.randrange(ql.QL_SPECTRUM, SPECTRUM_END, 4)
                                                              for _ in range(8)]:
            self.read(address)
        self.corners.add("spectrum read")
        for address in [0x2FFFFC, 0x2FFFF0, 0x200000, 0x000000, 0x00000C]:
            self.read(address)
            self.write(address, self.rng.getrandbits(32))
        self.corners.add("below the window")
        for address in [SPECTRUM_END, SPECTRUM_END + 4, 0x30FFFC, 0x310000, 0x400000, 0x700000, 0xFFFFFC]:
            self.read(address)
            self.write(address, self.rng.getrandbits(32))
        self.corners.add("above the window")

        # one address bit flipped from a register or a spectrum bin, which a decode of too few
        # bits would take for that register
        self.write(ql.QL_DEST_IP, 0x0A0B0C0D)
        self.write(ql.QL_DEST_MAC_LO, 0x01020304)
        for bit in range(12, 24):
            for base in (ql.QL_DEST_IP, ql.QL_DEST_MAC_LO, ql.QL_LINES_TAKEN):
                address = base ^ (1 << bit)
                if WINDOW[0] <= address < WINDOW[1]:
                    continue
                self.read(address)
                self.write(address, self.rng.getrandbits(32))
            address = (ql.QL_SPECTRUM + 4 * self.rng.randrange(ql.POINTS)) ^ (1 << bit)
            if not WINDOW[0] <= address < WINDOW[1]:
                self.write(address, self.rng.getrandbits(32))
        self.read(ql.QL_DEST_IP)
        self.read(ql.QL_DEST_MAC_LO)
        self.corners.add("address alias")

        for address in [ql.QL_CONTROL + 1, ql.QL_MULTILOOK + 2, ql.QL_DEST_IP + 3, ql.QL_SPECTRUM + 2]:
            self.read(address)
            self.write(address, self.rng.getrandbits(32))
        self.read(ql.QL_DEST_IP)
        self.corners.add("unaligned address")

    def spectrum(self):
        self.case("spectrum")
        self.write(ql.QL_CONTROL, 1)
        self.wait(SETTLE)
        for _ in range(16):
            self.write(ql.QL_SPECTRUM + 4 * self.rng.randrange(ql.POINTS), self.rng.getrandbits(32))
        self.read(ql.QL_STATUS)
        self.corners.add("spectrum write while enabled")
        self.write(ql.QL_CONTROL, 0)
        self.wait(SETTLE)
        self.read(ql.QL_STATUS)
        bins = list(range(ql.POINTS))
        self.rng.shuffle(bins)
        for index in bins:
            self.write(ql.QL_SPECTRUM + 4 * index, self.rng.getrandbits(32))
        for index in (0, ql.POINTS - 1):
            self.write(ql.QL_SPECTRUM + 4 * index, 0x8000_7FFF if index else 0x7FFF_8000)
        self.corners.update(["spectrum write while disabled", "first spectrum bin", "last spectrum bin"])

    def resets(self):
        self.case("processing_reset")
        self.write(ql.QL_MULTILOOK, 0x105)
        self.write(ql.QL_SCALE, 0x1122)
        self.write(ql.QL_DEST_PORT, 0x1234)
        self.reset("proc", 400)
        self.wait(SETTLE)
        for address in RW + RO:
            self.read(address)
        self.corners.add("counter read in processing reset")
        for _ in range(8):
            self.write(ql.QL_SPECTRUM + 4 * self.rng.randrange(ql.POINTS), self.rng.getrandbits(32))
        self.corners.add("spectrum write in processing reset")
        self.write(ql.QL_CONTROL, 1)
        for _ in range(4):
            self.write(ql.QL_SPECTRUM + 4 * self.rng.randrange(ql.POINTS), self.rng.getrandbits(32))
        self.read(ql.QL_STATUS)
        self.write(ql.QL_CONTROL, 0)
        self.release()
        self.wait(SETTLE)
        for address in RW + RO:
            self.read(address)
        self.corners.add("register kept through a processing reset")

        self.case("ethernet_reset")
        self.write(ql.QL_CONTROL, 1)
        self.write(ql.QL_DEST_IP, 0xC0A80001)
        self.write(ql.QL_DEST_MAC_HI, 0xBEEF)
        self.wait(SETTLE)
        self.reset("eth", 400)
        self.release()
        self.wait(SETTLE)
        for address in RW + RO:
            self.read(address)
        for _ in range(8):
            self.write(ql.QL_SPECTRUM + 4 * self.rng.randrange(ql.POINTS), self.rng.getrandbits(32))
        self.corners.add("Ethernet reset")

    # OUTCOMES

    def expected(self):
        model = ql.run_quicklook(self.events)
        results = model.bus_results()
        lines = []
        for index, row in self.rows:
            if index is None:
                lines.append(row)
                continue
            we, address, data, name = row
            got, status = results[index]
            got = 0 if got is None else got
            status, got = self.planted(we, address, data, status, got)
            lines.append("access %d %d %06x %08x %d %08x %s" % (
                round(self.events[index][0] * SAMPLE_PS), we, address, data & 0xFFFFFFFF, status, got, name))
        store = ["%08x" % ((int(re) & 0xFFFF) << 16 | (int(im) & 0xFFFF)) for re, im in
                 zip(model.spec_re, model.spec_im)]
        return lines, store

    def planted(self, we, address, data, status, got):
        if self.plant == "range_edge" and we and address == ql.QL_MULTILOOK:
            looks, bins = ql.multilook_fields(data)
            if looks << bins == 31 and looks >= 1:
                self.plant = None
                return ql.RANGE, got
        if self.plant == "scale_edge" and we and address == ql.QL_SCALE and ql.scale_fields(data)[1] == 35:
            self.plant = None
            return ql.RANGE, got
        if self.plant == "mask" and not we and address == ql.QL_DEST_PORT and status == ql.OK:
            self.plant = None
            return status, got | 1 << 16
        if self.plant == "hole" and not we and address == 0x300028:
            self.plant = None
            return ql.OK, got
        return status, got


def generate(seed, plant):
    vectors = Vectors(seed, plant)
    vectors.reset_values()
    vectors.fields()
    vectors.multilook()
    vectors.scale()
    vectors.decode()
    vectors.spectrum()
    vectors.resets()
    missing = [corner for corner in REQUIRED if corner not in vectors.corners]
    if missing:
        raise SystemExit("gen_regs: vectors miss " + ", ".join(missing))
    lines, store = vectors.expected()
    if vectors.plant is not None:
        raise SystemExit("gen_regs: plant %s found no access to change" % plant)
    return lines, store


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    lines, store = generate(args.seed, args.plant)
    with open(os.path.join(args.folder, "accesses.txt"), "w") as f:
        f.write("\n".join(lines + ["end"]) + "\n")
    with open(os.path.join(args.folder, "store.txt"), "w") as f:
        f.write("\n".join(store) + "\n")
    print("gen_regs: %d rows, %d accesses" % (len(lines), sum(l.startswith("access") for l in lines)))


if __name__ == "__main__":
    main()
