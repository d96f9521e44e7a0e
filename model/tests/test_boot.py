import random
import zlib

import pytest

from model import boot
from model.boot import (ATTEMPTED, LAUNCH, NONE, RECORD, RECORDS_PER_SECTOR, REJECTED, SECTOR_A,
                        SECTOR_B, SLOT_BASE, WRITTEN, Flash, Record)

IMAGE = boot.pattern(1000, 77)


def updated(confirmed=1, records=1, sector=SECTOR_A):
    flash = boot.start_flash(confirmed=confirmed, records=records, sector=sector)
    trial = boot.host_update(flash, IMAGE)
    return flash, trial


# clears the lowest set bit, as a stray program would
def corrupt(flash, address):
    value = flash.data[address]
    assert value, "byte already zero"
    flash.data[address] = value & (value - 1)


# RECORD FORMAT
def test_record_layout():
    record = Record(0x01020304, 1, 0x1000, 0xCAFEF00D, 2, WRITTEN, 0x800, 0x12345678)
    raw = record.pack()
    assert len(raw) == RECORD
    assert raw[:8] == bytes([1, 2, 3, 4, 0xA5, 1, 2, 1])
    assert raw[8:24] == bytes.fromhex("00001000cafef00d0000080012345678")
    assert raw[24:28] == b"\xff" * 4
    assert int.from_bytes(raw[28:], "big") == zlib.crc32(raw[:28])
    assert Record.unpack(raw) == record


def test_bad_crc_and_format_are_invalid():
    raw = bytearray(Record(5, 1, 16, 0).pack())
    raw[10] ^= 0x40
    assert Record.unpack(bytes(raw)) is None
    raw = bytearray(Record(5, 1, 16, 0).pack())
    raw[4] = 0xA4
    raw[28:] = zlib.crc32(bytes(raw[:28])).to_bytes(4, "big")
    assert Record.unpack(bytes(raw)) is None


def test_dump_and_load(tmp_path):
    flash, _ = updated()
    path = tmp_path / "flash.txt"
    flash.dump(path)
    assert Flash.load(path).data == flash.data
    lines = path.read_text().splitlines()
    assert all(len(line) == 7 + 512 for line in lines)


def test_load_rejects_a_short_page(tmp_path):
    path = tmp_path / "flash.txt"
    path.write_text("c00000 " + "00" * 255 + "\n")
    with pytest.raises(ValueError):
        Flash.load(path)


# RECORD IN FORCE
def test_highest_serial_wins_across_sectors():
    flash = boot.start_flash(records=3)
    flash.program(SECTOR_B, Record(9, 2, 16, 0).pack())
    found = boot.in_force(flash)
    assert (found.sector, found.record.serial, found.record.confirmed) == (SECTOR_B, 9, 2)


def test_bad_crc_record_leaves_the_previous_in_force():
    flash, trial = updated()
    corrupt(flash, SECTOR_A + RECORD + 30)
    assert boot.in_force(flash).record.serial == trial.serial - 1
    booted = boot.golden_boot(flash)
    assert booted.image == 1 and not booted.trial and not booted.appended


def test_interrupted_append_is_skipped_by_the_next_append():
    flash = boot.start_flash(records=2)
    flash.program(SECTOR_A + 2 * RECORD, bytes(b & 0xF0 for b in Record(3, 2, 16, 0).pack()))
    assert boot.in_force(flash).record.serial == 2
    where = boot.append(flash, boot.in_force(flash).record.successor())
    assert where == SECTOR_A + 3 * RECORD
    assert boot.in_force(flash).record.serial == 3


def test_scan_stops_at_the_first_erased_position():
    flash = boot.start_flash(records=1)
    flash.program(SECTOR_A + 2 * RECORD, Record(7, 2, 16, 0).pack())
    scan = boot.scan(flash, SECTOR_A)
    assert scan.free == 1 and [r.serial for _, r in scan.records] == [1]


# FULL SECTORS
def test_full_sector_moves_to_the_other_after_erasing_it():
    flash = boot.start_flash(records=RECORDS_PER_SECTOR)
    flash.program(SECTOR_B + 5 * RECORD, b"\x00" * RECORD)
    assert boot.scan(flash, SECTOR_A).free == RECORDS_PER_SECTOR
    record = boot.in_force(flash).record.successor()
    assert boot.append(flash, record) == SECTOR_B
    assert flash.read(SECTOR_B + 5 * RECORD, RECORD) == b"\xff" * RECORD
    found = boot.in_force(flash)
    assert (found.sector, found.position, found.record.serial) == (SECTOR_B, 0, RECORDS_PER_SECTOR + 1)


def test_both_sectors_in_use():
    flash = boot.start_flash(records=RECORDS_PER_SECTOR)
    for _ in range(4):
        boot.append(flash, boot.in_force(flash).record.successor())
    found = boot.in_force(flash)
    assert (found.sector, found.position, found.record.serial) == (SECTOR_B, 3, RECORDS_PER_SECTOR + 4)
    assert boot.append(flash, found.record.successor()) == SECTOR_B + 4 * RECORD


def test_full_sector_b_returns_to_a():
    flash = boot.start_flash(records=RECORDS_PER_SECTOR, sector=SECTOR_B)
    flash.program(SECTOR_A, Record(0, 1, 16, 0).pack())
    assert boot.append(flash, boot.in_force(flash).record.successor()) == SECTOR_A
    assert boot.in_force(flash).record.serial == RECORDS_PER_SECTOR + 1
    assert boot.scan(flash, SECTOR_A).free == 1


def test_update_into_a_full_sector_boots_the_trial():
    flash, trial = updated(records=RECORDS_PER_SECTOR)
    assert boot.in_force(flash).sector == SECTOR_B
    booted = boot.golden_boot(flash)
    assert booted.image == trial.trial == 2 and booted.trial


# BOOT RULES
def test_written_trial_is_attempted_once_then_rejected():
    flash, trial = updated()
    first = boot.golden_boot(flash)
    assert (first.image, first.trial) == (2, True)
    assert first.appended == [trial.successor(state=ATTEMPTED)]
    assert boot.launch_target(flash) == 2
    second = boot.golden_boot(flash)
    assert (second.image, second.trial) == (1, False)
    assert second.appended[0].state == REJECTED and second.appended[0].serial == trial.serial + 2
    assert boot.launch_target(flash) == 1
    third = boot.golden_boot(flash)
    assert third.image == 1 and not third.appended


def test_settle_without_confirmation_returns_to_the_previous_image():
    flash, _ = updated(confirmed=2)
    assert [(b.image, b.trial) for b in boot.settle(flash)] == [(1, True), (2, False)]


def test_confirmation_makes_the_trial_the_last_confirmed():
    flash, trial = updated()
    boots = boot.settle(flash, confirms=True)
    assert [b.image for b in boots] == [2]
    record = boot.in_force(flash).record
    assert (record.confirmed, record.trial, record.state) == (2, 0, NONE)
    assert (record.confirmed_length, record.confirmed_crc) == (len(IMAGE), trial.trial_crc)
    assert boot.golden_boot(flash).image == 2


def test_confirm_fails_unless_the_running_slot_is_an_attempted_trial():
    flash, _ = updated()
    assert boot.confirm(flash, 2) is None
    boot.golden_boot(flash)
    assert boot.confirm(flash, 1) is None
    assert boot.confirm(flash, 2) is not None


def test_failed_trial_check_boots_the_last_confirmed():
    flash, trial = updated()
    corrupt(flash, SLOT_BASE[2] + 500)
    booted = boot.golden_boot(flash)
    assert (booted.image, booted.trial, booted.check_failed) == (1, False, True)
    assert booted.appended == [trial.successor(state=REJECTED)]
    assert boot.in_force(flash).record == trial.successor(state=REJECTED)
    assert boot.launch_target(flash) == 1
    again = boot.golden_boot(flash)
    assert (again.image, again.check_failed, again.appended) == (1, False, [])


def test_trial_of_length_zero_is_rejected():
    flash = boot.start_flash()
    trial = boot.in_force(flash).record.successor(trial=2, state=WRITTEN, trial_length=0, trial_crc=0)
    boot.append(flash, trial)
    booted = boot.golden_boot(flash)
    assert (booted.image, booted.check_failed) == (1, True)
    assert booted.appended == [trial.successor(state=REJECTED)]


def test_failed_trial_and_confirmed_checks_keep_the_golden_image():
    flash, trial = updated()
    corrupt(flash, SLOT_BASE[2] + 500)
    corrupt(flash, SLOT_BASE[1] + 3)
    booted = boot.golden_boot(flash)
    assert (booted.image, booted.check_failed) == (0, True)
    assert booted.appended == [trial.successor(state=REJECTED)]
    assert boot.launch_target(flash) == 0
    again = boot.golden_boot(flash)
    assert (again.image, again.check_failed, again.appended) == (0, True, [])


def test_failed_trial_check_without_a_confirmed_slot_keeps_the_golden_image():
    flash = boot.start_flash()
    flash.erase(SECTOR_A)
    flash.program(SECTOR_A, Record(1, 0, 0, 0).pack())
    trial = boot.host_update(flash, IMAGE)
    corrupt(flash, SLOT_BASE[trial.trial] + 10)
    booted = boot.golden_boot(flash)
    assert (booted.image, booted.check_failed) == (0, True)
    assert boot.in_force(flash).record.state == REJECTED
    assert boot.launch_target(flash) == 0


def test_failed_confirmed_check_keeps_the_golden_image():
    flash = boot.start_flash()
    corrupt(flash, SLOT_BASE[1] + 3)
    before = flash.copy()
    booted = boot.golden_boot(flash)
    assert (booted.image, booted.check_failed, booted.appended) == (0, True, [])
    assert flash.changed_sectors(before) == [LAUNCH]
    assert boot.launch_target(flash) == 0


def test_no_record_or_no_confirmed_slot_keeps_the_golden_image():
    flash = boot.start_flash()
    flash.erase(SECTOR_A)
    assert boot.golden_boot(flash).image == 0
    assert boot.launch_target(flash) == 0
    flash.program(SECTOR_A, Record(1, 0, 0, 0).pack())
    booted = boot.golden_boot(flash)
    assert booted.image == 0 and not booted.check_failed


def test_update_without_a_confirmed_slot_boots_the_trial():
    flash = boot.start_flash()
    flash.erase(SECTOR_A)
    flash.program(SECTOR_A, Record(1, 0, 0, 0).pack())
    boot.host_update(flash, IMAGE)
    assert [(b.image, b.trial) for b in boot.settle(flash)] == [(1, True), (0, False)]


def test_fields_out_of_range_make_a_record_invalid():
    for index, value in ((5, 3), (6, 3), (7, 4)):
        raw = bytearray(Record(5, 1, 16, 0).pack())
        raw[index] = value
        raw[28:] = zlib.crc32(bytes(raw[:28])).to_bytes(4, "big")
        assert Record.unpack(bytes(raw)) is None


class StuckFlash(Flash):
    def program(self, address, payload):
        pass


def test_failed_append_keeps_the_golden_image():
    flash, trial = updated()
    stuck = StuckFlash(flash.data)
    booted = boot.golden_boot(stuck)
    assert (booted.image, booted.failed, booted.check_failed) == (0, True, False)
    assert boot.in_force(stuck).record == trial


def test_failed_reject_append_keeps_the_golden_image():
    flash, trial = updated()
    corrupt(flash, SLOT_BASE[2] + 500)
    stuck = StuckFlash(flash.data)
    booted = boot.golden_boot(stuck)
    assert (booted.image, booted.failed, booted.check_failed) == (0, True, True)
    assert booted.appended == [trial.successor(state=REJECTED)]
    assert boot.in_force(stuck).record == trial


def test_launch_jump_layout():
    jump = boot.launch_jump(0x800000)
    assert len(jump) == 50
    assert jump[:18] == b"\xff" * 18 and jump[18:20] == b"\xbd\xb3" and jump[20:24] == b"\xff" * 4
    assert jump[24:32] == bytes([0x7E, 0, 0, 0, 0x03, 0x80, 0, 0]) and jump[32:] == b"\xff" * 18


def test_interrupted_launch_rewrite_is_repaired():
    flash = boot.start_flash()
    flash.erase(LAUNCH)
    flash.program(LAUNCH, boot.launch_jump(0x400000)[:30])
    assert boot.launch_target(flash) is None
    assert boot.golden_boot(flash).image == 1
    assert boot.launch_target(flash) == 1


# UPDATE CUT AT EVERY STEP
# The host update is replayed operation by operation, and the last operation before the cut is
# left partly done. The boot must give the trial only if its record was complete.
def update_steps(flash, image):
    slot = boot.target_slot(flash)
    base = SLOT_BASE[slot]
    steps = [("erase", base, None)]
    for offset in range(0, len(image), 256):
        steps.append(("program", base + offset, image[offset:offset + 256]))
    record = boot.in_force(flash).record.successor(trial=slot, state=WRITTEN, trial_length=len(image),
                                                   trial_crc=boot.crc32(image))
    erase, address = boot.next_position(flash)
    if erase is not None:
        steps.append(("erase", erase, None))
    steps.append(("program", address, record.pack()))
    return steps


def partial(flash, step, rng):
    kind, address, payload = step
    if kind == "erase":
        base = address & ~0xFFFF
        for at in range(base, base + 0x10000):
            if rng.random() < 0.5:
                flash.data[at] = 0xFF
    else:
        keep = bytes(b | rng.getrandbits(8) for b in payload)
        flash.program(address, keep)


@pytest.mark.parametrize("records, old_records", [(1, 0), (RECORDS_PER_SECTOR, 0), (RECORDS_PER_SECTOR, 100)])
def test_every_cut_of_an_update_boots_a_confirmed_or_complete_trial(records, old_records):
    rng = random.Random(records + old_records)
    image = boot.pattern(700, 5)
    start = boot.start_flash(records=records, other_length=300, old_records=old_records)
    steps = update_steps(start, image)
    for cut in range(len(steps)):
        flash = start.copy()
        for kind, address, payload in steps[:cut]:
            if kind == "erase":
                flash.erase(address)
            else:
                flash.program(address, payload)
        partial(flash, steps[cut], rng)
        images = [(b.image, b.trial) for b in boot.settle(flash)]
        assert images == [(1, False)], cut
    flash = start.copy()
    for kind, address, payload in steps:
        if kind == "erase":
            flash.erase(address)
        else:
            flash.program(address, payload)
    assert [(b.image, b.trial) for b in boot.settle(flash)] == [(2, True), (1, False)]
