import struct
import zlib
from dataclasses import dataclass, field, replace

# FLASH MAP
FLASH_SIZE = 1 << 24
PAGE = 256
SECTOR = 0x10000
GOLDEN_BASE = 0x000000
SLOT_BASE = {1: 0x400000, 2: 0x800000}
SLOT_SIZE = 0x400000
SECTOR_A = 0xC00000
SECTOR_B = 0xC10000
LAUNCH = 0xC20000

# SELECTION RECORDS
RECORD = 32
RECORDS_PER_SECTOR = SECTOR // RECORD
FORMAT = 0xA5
NONE, WRITTEN, ATTEMPTED, REJECTED = range(4)
STATE_NAMES = ("none", "written", "attempted", "rejected")
ERASED_RECORD = b"\xff" * RECORD


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


class Flash:
    def __init__(self, data=None):
        self.data = bytearray(data) if data is not None else bytearray(b"\xff" * FLASH_SIZE)
        assert len(self.data) == FLASH_SIZE

    def copy(self):
        return Flash(self.data)

    def read(self, address, count):
        return bytes(self.data[address:address + count])

    # A page program wraps inside its page and can only clear bits.
    def program(self, address, payload):
        assert 0 < len(payload) <= PAGE
        base = address & ~(PAGE - 1)
        for index, value in enumerate(payload):
            at = base + (address + index) % PAGE
            self.data[at] &= value

    def erase(self, address):
        base = address & ~(SECTOR - 1)
        self.data[base:base + SECTOR] = b"\xff" * SECTOR

    def crc(self, address, length):
        return crc32(self.data[address:address + length])

    def write_image(self, address, image):
        for offset in range(0, len(image), PAGE):
            self.program(address + offset, image[offset:offset + PAGE])

    # DUMP FILES
    # One line per page that is not erased: the page address and 512 hex digits.
    def dump(self, path):
        with open(path, "w") as out:
            for base in range(0, FLASH_SIZE, PAGE):
                page = self.data[base:base + PAGE]
                if page.count(0xFF) != PAGE:
                    out.write("%06x %s\n" % (base, page.hex()))

    @classmethod
    def load(cls, path):
        flash = cls()
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 2 or len(words[1]) != 2 * PAGE:
                    raise ValueError("%s line %d is not a page" % (path, number))
                base = int(words[0], 16)
                if base % PAGE or base >= FLASH_SIZE:
                    raise ValueError("%s line %d: page address %06x" % (path, number, base))
                flash.data[base:base + PAGE] = bytes.fromhex(words[1])
        return flash

    def changed_sectors(self, other):
        return [base for base in range(0, FLASH_SIZE, SECTOR)
                if self.data[base:base + SECTOR] != other.data[base:base + SECTOR]]


@dataclass(frozen=True)
class Record:
    serial: int
    confirmed: int
    confirmed_length: int
    confirmed_crc: int
    trial: int = 0
    state: int = NONE
    trial_length: int = 0
    trial_crc: int = 0

    def pack(self):
        body = struct.pack(">IBBBBIIIII", self.serial, FORMAT, self.confirmed, self.trial, self.state,
                           self.confirmed_length, self.confirmed_crc, self.trial_length,
                           self.trial_crc, 0xFFFFFFFF)
        return body + struct.pack(">I", crc32(body))

    @classmethod
    def unpack(cls, raw):
        if len(raw) != RECORD or raw[4] != FORMAT or raw[5] > 2 or raw[6] > 2 or raw[7] > 3:
            return None
        if struct.unpack(">I", raw[28:])[0] != crc32(raw[:28]):
            return None
        serial, _, confirmed, trial, state, confirmed_length, confirmed_crc, trial_length, trial_crc, _ = \
            struct.unpack(">IBBBBIIIII", raw[:28])
        return cls(serial, confirmed, confirmed_length, confirmed_crc, trial, state, trial_length, trial_crc)

    def successor(self, **fields):
        return replace(self, serial=self.serial + 1, **fields)

    def words(self):
        return list(struct.unpack(">8I", self.pack()))

    def describe(self):
        text = "serial %d, confirmed slot %d" % (self.serial, self.confirmed)
        if self.trial:
            text += ", trial slot %d %s" % (self.trial, STATE_NAMES[self.state & 3])
        return text


@dataclass
class Scan:
    records: list          # (position, Record) of the valid records
    free: int              # position after the last written one


@dataclass
class InForce:
    sector: int
    position: int
    record: Record


def other_sector(sector):
    return SECTOR_B if sector == SECTOR_A else SECTOR_A


# Scanning stops at the first erased position, so a sector is read only as far as it is written.
def scan(flash, sector):
    records = []
    free = RECORDS_PER_SECTOR
    for position in range(RECORDS_PER_SECTOR):
        raw = flash.read(sector + RECORD * position, RECORD)
        if raw == ERASED_RECORD:
            free = position
            break
        record = Record.unpack(raw)
        if record is not None:
            records.append((position, record))
    return Scan(records, free)


def in_force(flash):
    best = None
    for sector in (SECTOR_A, SECTOR_B):
        for position, record in scan(flash, sector).records:
            if best is None or record.serial > best.record.serial:
                best = InForce(sector, position, record)
    return best


# The writer stays in the sector of the record in force until it is full, then erases the other
# sector and starts it at position 0. Returns the sector to erase first (or None) and the address.
def next_position(flash):
    current = in_force(flash)
    sector = current.sector if current else SECTOR_A
    free = scan(flash, sector).free
    if free == RECORDS_PER_SECTOR:
        return other_sector(sector), other_sector(sector)
    return None, sector + RECORD * free


# The position is read back, and the append fails unless it holds the new record.
def append(flash, record):
    erase, address = next_position(flash)
    if erase is not None:
        flash.erase(erase)
    flash.program(address, record.pack())
    if Record.unpack(flash.read(address, RECORD)) != record:
        return None
    return address


# LAUNCH SECTOR
# A bitstream fragment that makes the configuration engine read on from the target address.
LAUNCH_LENGTH = 50


def launch_jump(target):
    jump = bytearray(b"\xff" * LAUNCH_LENGTH)
    jump[18:20] = b"\xbd\xb3"
    jump[24:29] = b"\x7e\x00\x00\x00\x03"
    jump[29:32] = target.to_bytes(3, "big")
    return bytes(jump)


def launch_target(flash):
    held = flash.read(LAUNCH, LAUNCH_LENGTH)
    for slot, base in [(0, GOLDEN_BASE)] + sorted(SLOT_BASE.items()):
        if held == launch_jump(base):
            return slot
    return None


def write_launch(flash, slot):
    if launch_target(flash) == slot:
        return False
    flash.erase(LAUNCH)
    flash.program(LAUNCH, launch_jump(GOLDEN_BASE if slot == 0 else SLOT_BASE[slot]))
    return True


def slot_good(flash, slot, length, crc):
    if slot not in SLOT_BASE or not 0 < length <= SLOT_SIZE:
        return False
    return flash.crc(SLOT_BASE[slot], length) == crc


# GOLDEN IMAGE
@dataclass
class Boot:
    image: int                             # 0 golden image stays, 1 or 2 slot configured
    trial: bool = False                    # the slot runs as an unconfirmed trial
    failed: bool = False                   # a slot failed its check or an append failed
    check_failed: bool = False             # a slot failed its check
    actions: list = field(default_factory=list)
    appended: list = field(default_factory=list)


def golden_boot(flash):
    boot = Boot(0)
    current = in_force(flash)
    record = current.record if current else None
    boot.actions.append("in force: " + (record.describe() if record else "none"))

    # attempted trial
    if record and record.trial and record.state == ATTEMPTED:
        boot.actions.append("trial slot %d never confirmed" % record.trial)
        record = reject(boot, flash, record)
        if record is None:
            return stay(boot, flash)

    # written trial
    if record and record.trial and record.state == WRITTEN:
        if slot_good(flash, record.trial, record.trial_length, record.trial_crc):
            record = record.successor(state=ATTEMPTED)
            if not append_for(boot, flash, record):
                return stay(boot, flash)
            boot.trial = True
            return launch(boot, flash, record.trial)
        fail_check(boot, record.trial)
        record = reject(boot, flash, record)
        if record is None:
            return stay(boot, flash)

    # last confirmed slot
    if not (record and record.confirmed):
        boot.actions.append("nothing to boot")
        return stay(boot, flash)
    if not slot_good(flash, record.confirmed, record.confirmed_length, record.confirmed_crc):
        fail_check(boot, record.confirmed)
        return stay(boot, flash)
    return launch(boot, flash, record.confirmed)


def fail_check(boot, slot):
    boot.actions.append("slot %d fails its check" % slot)
    boot.failed = boot.check_failed = True


def reject(boot, flash, record):
    record = record.successor(state=REJECTED)
    boot.actions.append("trial slot %d rejected" % record.trial)
    return record if append_for(boot, flash, record) else None


def launch(boot, flash, slot):
    if write_launch(flash, slot):
        boot.actions.append("launch sector pointed at slot %d" % slot)
    boot.image = slot
    return boot


def append_for(boot, flash, record):
    boot.appended.append(record)
    if append(flash, record) is None:
        boot.actions.append("append of serial %d failed" % record.serial)
        boot.failed = True
        return False
    return True


def stay(boot, flash):
    if write_launch(flash, 0):
        boot.actions.append("launch sector pointed at the golden image")
    boot.actions.append("golden image stays")
    return boot


# SLOT IMAGE AND HOST
def confirm(flash, running):
    current = in_force(flash)
    if current is None:
        return None
    record = current.record
    if not (record.trial == running and record.state == ATTEMPTED):
        return None
    record = record.successor(confirmed=running, confirmed_length=record.trial_length,
                              confirmed_crc=record.trial_crc, trial=0, state=NONE,
                              trial_length=0, trial_crc=0)
    append(flash, record)
    return record


def running_slot(flash):
    current = in_force(flash)
    if current is None:
        return 0
    record = current.record
    return record.trial if record.trial and record.state == ATTEMPTED else record.confirmed


def target_slot(flash):
    current = in_force(flash)
    return 2 if current is None or current.record.confirmed == 1 else 1


def host_update(flash, image):
    slot = target_slot(flash)
    base = SLOT_BASE[slot]
    for sector in range(base, base + len(image), SECTOR):
        flash.erase(sector)
    flash.write_image(base, image)
    record = in_force(flash).record.successor(trial=slot, state=WRITTEN, trial_length=len(image),
                                              trial_crc=crc32(image))
    append(flash, record)
    return record


# A trial that never confirms is reset by the supervisor, and the golden image runs again.
def settle(flash, confirms=False, limit=4):
    boots = []
    while len(boots) < limit:
        boot = golden_boot(flash)
        boots.append(boot)
        if not boot.trial:
            break
        if confirms:
            confirm(flash, boot.image)
            break
    return boots


# START FLASH
def pattern(length, seed):
    state = seed & 0xFFFFFFFF or 1
    out = bytearray()
    while len(out) < length:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out += struct.pack(">I", state)
    return bytes(out[:length])


# Older records in the other sector stand for its last use before the sector in force.
def start_flash(golden_length=1024, slot_length=1024, confirmed=1, other_length=0, seed=1,
                records=1, sector=SECTOR_A, old_records=0):
    flash = Flash()
    flash.write_image(GOLDEN_BASE, pattern(golden_length, seed))
    image = pattern(slot_length, seed + confirmed)
    flash.write_image(SLOT_BASE[confirmed], image)
    if other_length:
        other = 3 - confirmed
        flash.write_image(SLOT_BASE[other], pattern(other_length, seed + other))
    record = Record(1, confirmed, slot_length, crc32(image))
    for index in range(old_records):
        flash.program(other_sector(sector) + RECORD * index, record.pack())
        record = record.successor()
    for index in range(records):
        flash.program(sector + RECORD * index, record.pack())
        record = record.successor()
    write_launch(flash, confirmed)
    return flash


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Apply the golden image's boot rules to a flash dump.")
    parser.add_argument("dump", help="page file written by the flash model")
    parser.add_argument("--confirms", action="store_true", help="a trial that boots is confirmed by the host")
    parser.add_argument("--out", help="page file for the flash after the boots")
    args = parser.parse_args()
    flash = Flash.load(args.dump)
    for number, booted in enumerate(settle(flash, args.confirms), 1):
        print("boot %d: %s" % (number, "; ".join(booted.actions)))
        print("  runs %s" % ("trial slot %d" % booted.image if booted.trial else
                             "slot %d" % booted.image if booted.image else "the golden image"))
    if args.out:
        flash.dump(args.out)


if __name__ == "__main__":
    main()
