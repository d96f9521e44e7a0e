#!/usr/bin/env python3
import argparse
import json
import re
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import boot                                            # noqa: E402
from scripts.run_scene import ROOT, build, rtl_sources, run, tb_sources   # noqa: E402

CASES = ROOT / "tests/cases/flash_update.json"

# REGISTERS
FLASH = 0x200000
FLASH_CMD = FLASH + 0x000
FLASH_ADDR = FLASH + 0x004
FLASH_LEN = FLASH + 0x008
FLASH_STATUS = FLASH + 0x00C
FLASH_CRC = FLASH + 0x010
BOOT_CONFIRM = FLASH + 0x014
BOOT_TRIAL = FLASH + 0x018
REBOOT = FLASH + 0x01C
BOOT_RECORD = FLASH + 0x040
FLASH_BUF = FLASH + 0x100
CMD_PROGRAM, CMD_ERASE, CMD_CRC = 2, 3, 5
REBOOT_KEY = 0x5EB00700

# FLASH_STATUS fields as (low bit, width)
FIELDS = {"busy": (0, 1), "failed": (1, 1), "read": (2, 1), "valid": (3, 1), "running": (4, 2),
          "confirmed": (6, 2), "trial": (8, 2), "state": (10, 2), "serviced": (12, 1), "stays": (13, 1)}


def status_value(**values):
    value = mask = 0
    for name, number in values.items():
        low, width = FIELDS[name]
        mask |= ((1 << width) - 1) << low
        value |= number << low
    return value, mask


# HOST SCRIPTS
class Script:
    def __init__(self, settings):
        self.lines = []
        self.settings = settings

    def wr(self, address, data, status=0):
        self.lines.append("wr %06x %08x %d" % (address, data, status))

    def rd(self, address, value, mask=0xFFFFFFFF):
        self.lines.append("rd %06x %08x %08x" % (address, value, mask))

    def poll(self, address, mask, value, limit_us):
        self.lines.append("poll %06x %08x %08x %d" % (address, mask, value, limit_us))

    def mark(self, name):
        self.lines.append("mark " + name)

    def ready(self):
        value, mask = status_value(read=1, busy=0)
        self.poll(FLASH_STATUS, mask, value, self.settings["ready_us"])

    def idle(self):
        self.poll(FLASH_STATUS, 1, 0, 20000)

    def status(self, **values):
        value, mask = status_value(**values)
        self.rd(FLASH_STATUS, value, mask)

    def command(self, number, address, length=None, fails=False):
        self.wr(FLASH_ADDR, address)
        if length is not None:
            self.wr(FLASH_LEN, length)
        self.wr(FLASH_CMD, number)
        self.idle()
        self.status(failed=int(fails))

    def page(self, address, data, fails=False):
        data = bytes(data) + b"\xff" * (boot.PAGE - len(data))
        for index in range(0, boot.PAGE, 4):
            self.wr(FLASH_BUF + index, int.from_bytes(data[index:index + 4], "big"))
        self.command(CMD_PROGRAM, address, fails=fails)

    def record(self, record):
        for index, word in enumerate(record.words()):
            self.rd(BOOT_RECORD + 4 * index, word)

    def w1p(self, address, fails):
        self.wr(address, 1)
        self.idle()
        self.status(failed=int(fails))

    def reboot(self):
        low = self.settings["reconfig_low_ps"]
        self.wr(REBOOT, REBOOT_KEY)
        self.lines.append("reconfig 1000 %d %d" % (low[0], low[1]))

    def text(self):
        return "\n".join(self.lines + ["end"]) + "\n"


def running_status(flash):
    record = boot.in_force(flash).record
    attempted = record.trial and record.state == boot.ATTEMPTED
    return dict(read=1, valid=1, running=boot.running_slot(flash), confirmed=record.confirmed,
                trial=record.trial, state=record.state, serviced=int(record.confirmed != 0 and not attempted))


def refusals(script, flash):
    record = boot.in_force(flash).record
    confirmed = boot.SLOT_BASE[record.confirmed]
    for address in (boot.GOLDEN_BASE, boot.GOLDEN_BASE + 0x10000, boot.SLOT_SIZE - boot.SECTOR):
        script.command(CMD_ERASE, address, fails=True)
    for address in (boot.GOLDEN_BASE + 0x100, boot.SLOT_SIZE - boot.PAGE, confirmed,
                    confirmed + boot.SLOT_SIZE - boot.PAGE):
        script.page(address, b"\x00" * boot.PAGE, fails=True)
    script.command(CMD_ERASE, confirmed, fails=True)
    script.command(CMD_ERASE, confirmed + boot.SLOT_SIZE - boot.SECTOR, fails=True)
    for sector in (boot.SECTOR_A, boot.SECTOR_B, boot.LAUNCH):
        script.command(CMD_ERASE, sector + 0x8000, fails=True)
        script.page(sector + 0xFF00, b"\x00" * 32, fails=True)


def write_slot(script, slot, image):
    base = boot.SLOT_BASE[slot]
    for sector in range(base, base + len(image), boot.SECTOR):
        script.command(CMD_ERASE, sector)
    for offset in range(0, len(image), boot.PAGE):
        script.page(base + offset, image[offset:offset + boot.PAGE])


def update_script(settings, flash, image, corrupt_after_trial=False):
    script = Script(settings)
    script.ready()
    script.status(**running_status(flash))
    current = boot.in_force(flash).record
    script.record(current)
    script.w1p(BOOT_CONFIRM, fails=True)
    script.record(current)
    refusals(script, flash)

    # update
    slot = boot.target_slot(flash)
    base = boot.SLOT_BASE[slot]
    script.mark("update")
    write_slot(script, slot, image)
    script.command(CMD_CRC, base, len(image))
    script.rd(FLASH_CRC, boot.crc32(image))
    script.mark("trial")
    script.w1p(BOOT_TRIAL, fails=False)
    trial = current.successor(trial=slot, state=boot.WRITTEN, trial_length=len(image),
                              trial_crc=boot.crc32(image))
    script.record(trial)
    script.status(trial=slot, state=boot.WRITTEN)
    if corrupt_after_trial:
        script.page(base, b"\x00" * 16)
    script.mark("reboot")
    script.reboot()
    return script


# Every refusal of BOOT_TRIAL the interface names, after a slot that fails the host's CRC.
def bad_crc_script(settings, flash, image, bad_image):
    script = Script(settings)
    script.ready()
    current = boot.in_force(flash).record
    slot = boot.target_slot(flash)
    base = boot.SLOT_BASE[slot]
    write_slot(script, slot, bad_image)
    script.command(CMD_CRC, base, len(image))
    script.rd(FLASH_CRC, boot.crc32(bad_image))

    # a program after the CRC command
    script.page(base + boot.PAGE, image[boot.PAGE:2 * boot.PAGE])
    script.w1p(BOOT_TRIAL, fails=True)

    # a CRC that does not start at the slot base
    script.command(CMD_CRC, base + boot.PAGE, len(image) - boot.PAGE)
    script.w1p(BOOT_TRIAL, fails=True)

    # a length changed after the CRC
    script.command(CMD_CRC, base, len(image))
    script.wr(FLASH_LEN, len(image) - 4)
    script.w1p(BOOT_TRIAL, fails=True)

    # the last confirmed slot and the golden image
    script.command(CMD_CRC, boot.SLOT_BASE[current.confirmed], current.confirmed_length)
    script.w1p(BOOT_TRIAL, fails=True)
    script.command(CMD_CRC, boot.GOLDEN_BASE, 1024)
    script.w1p(BOOT_TRIAL, fails=True)

    script.record(current)
    script.status(trial=current.trial, state=current.state, failed=1)
    return script


def slot_script(settings, flash, confirms):
    script = Script(settings)
    script.ready()
    script.status(**running_status(flash))
    script.record(boot.in_force(flash).record)
    if confirms:
        script.w1p(BOOT_CONFIRM, fails=False)
        after = flash.copy()
        record = boot.confirm(after, running_status(flash)["running"])
        script.record(record)
        script.status(**running_status(after))
        script.lines.append("quiet %d" % settings["quiet_us"])
        script.status(**running_status(after))
    else:
        script.lines.append("quiet %d" % settings["quiet_us"])
        script.status(**running_status(flash))
    return script


# A confirmed image left running, so that supervisor_kick toggles for several periods.
def kick_script(settings, flash):
    script = Script(settings)
    script.ready()
    script.status(**running_status(flash))
    script.lines.append("quiet %d" % settings["quiet_us"])
    script.status(**running_status(flash))
    return script


def golden_script(settings, flash):
    script = Script(settings)
    expected = flash.copy()
    booted = boot.golden_boot(expected)
    if booted.image:
        script.lines.append("reconfig %d %d %d" % (settings["ready_us"] + 20000, *settings["reconfig_low_ps"]))
    else:
        script.ready()
        script.lines.append("quiet %d" % settings["quiet_us"])
        script.status(read=1, busy=0, running=0, failed=int(booted.failed), stays=int(booted.check_failed),
                      serviced=1)
    return script, expected, booted


# The flash with both selection sectors erased and at most one record written.
def selection_only(flash, record):
    flash = flash.copy()
    flash.erase(boot.SECTOR_A)
    flash.erase(boot.SECTOR_B)
    if record is not None:
        flash.program(boot.SECTOR_A, record.pack())
    return flash


# A written trial for slot 2 appended behind the record in force of a start with slot 1 confirmed.
def written_trial(start, image, length):
    flash = start.copy()
    base = boot.SLOT_BASE[2]
    for sector in range(base, base + len(image), boot.SECTOR):
        flash.erase(sector)
    flash.write_image(base, image)
    current = boot.in_force(flash)
    trial = current.record.successor(trial=2, state=boot.WRITTEN, trial_length=length,
                                     trial_crc=boot.crc32(image))
    flash.program(current.sector + boot.RECORD * (current.position + 1), trial.pack())
    return flash


# A written trial that fails its check is appended as rejected and slot 1 boots after its own
# check. The outcome is written out here and not taken from the boot model.
def rejected_trial_case(settings, name, flash):
    current = boot.in_force(flash)
    record = current.record
    assert record.confirmed == 1 and record.trial == 2 and record.state == boot.WRITTEN
    assert current.position + 1 < boot.RECORDS_PER_SECTOR
    rejected = record.successor(state=boot.REJECTED)
    expected = flash.copy()
    expected.program(current.sector + boot.RECORD * (current.position + 1), rejected.pack())
    slot_crc = flash.crc(boot.SLOT_BASE[1], record.confirmed_length)
    script = Script(settings)
    if slot_crc == record.confirmed_crc:
        assert boot.launch_target(flash) == 1
        script.lines.append("reconfig %d %d %d" % (settings["reboot_us"], *settings["reconfig_low_ps"]))
        outcome = "slot 1 booted"
    else:
        expected.erase(boot.LAUNCH)
        expected.program(boot.LAUNCH, boot.launch_jump(boot.GOLDEN_BASE))
        script.ready()
        script.lines.append("quiet %d" % settings["quiet_us"])
        script.status(busy=0, failed=1, read=1, valid=1, running=0, confirmed=1, trial=2, state=boot.REJECTED,
                      serviced=1, stays=1)
        script.rd(FLASH_CRC, slot_crc)
        script.record(rejected)
        outcome = "golden image stays"

    def check(folder):
        problem = expect_same(dump_of(folder), expected, "golden image")
        return problem or "= trial rejected at serial %d, %s" % (rejected.serial, outcome)
    return Case(name, script.text(), flash, ["+flash_guard=7"], golden=True, check=check)


# COMMAND LOGS
@dataclass
class Command:
    number: int
    opcode: int
    address: int
    running: str


@dataclass
class Log:
    commands: list = field(default_factory=list)
    marks: dict = field(default_factory=dict)
    lost: str = ""


def read_log(path):
    log = Log()
    if not path.exists():
        return log
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "mark":
            log.marks[words[1]] = int(words[2])
        elif words[0] == "power":
            log.lost = line
        else:
            address = -1 if words[2] == "-" else int(words[2], 16)
            log.commands.append(Command(int(words[0]), int(words[1], 16), address, words[3]))
    return log


def region(address):
    if address < 0:
        return "-"
    if address < boot.SLOT_BASE[1]:
        return "golden"
    if address < boot.SECTOR_A:
        return "slot"
    if address < boot.LAUNCH:
        return "records"
    return "launch"


# Cut kinds: the opcode, the operation still running when the cut comes and where it acts.
def cut_kinds(log):
    kinds = {}
    last_target = -1
    first, last = log.marks["update"], log.marks["reboot"]
    for command in log.commands:
        if command.opcode in (0x02, 0xD8, 0x20):
            last_target = command.address
        if first < command.number <= last:
            where = region(command.address if command.address >= 0 else last_target)
            kinds.setdefault((command.opcode, command.running, where), command.number)
    return kinds


# The trial record is complete once a command ends with its program finished.
def trial_complete_from(log):
    record = [c.number for c in log.commands
              if c.number > log.marks["trial"] and c.opcode == 0x02 and region(c.address) == "records"]
    if not record:
        return None
    return next((c.number for c in log.commands if c.number > record[0] and c.running == "-"), None)


# CASES
@dataclass
class Case:
    name: str
    script: str = ""
    flash: object = None
    plusargs: list = field(default_factory=list)
    golden: bool = False
    expect: str = "pass"
    reason: str = ""                     # a failing case must fail for this reason
    check: object = None                 # extra check on the run folder, returns an error or ""
    verdict: str = ""
    passed: bool = False
    seconds: float = 0.0


class Runner:
    def __init__(self, args):
        self.args = args
        self.settings = json.loads(CASES.read_text())
        self.out = args.build.resolve() / "flash_update"
        self.out.mkdir(parents=True, exist_ok=True)
        image = self.settings["image"]
        self.image = boot.pattern(image["length"], image["seed"])
        self.binaries = {}
        self.build_lock = threading.Lock()
        self.print_lock = threading.Lock()
        self.board = self.write_board()
        self.golden = args.golden == "auto" and has_golden()
        self.results = []

    def start(self, name):
        fields = {k: v for k, v in self.settings["starts"][name].items() if k not in ("sweep_from", "plusargs")}
        return boot.start_flash(**fields)

    def guard(self, flash):
        record = boot.in_force(flash).record
        return 1 | 1 << record.confirmed

    # BUILD
    def binary(self, golden):
        variant = "golden" if golden else "plain"
        with self.build_lock:
            return self.build_once(variant, golden)

    def build_once(self, variant, golden):
        if variant not in self.binaries:
            coverage = self.args.coverage is not None
            obj = self.args.build.resolve() / ("obj_" + variant + ("_cov" if coverage else ""))
            self.binaries[variant] = build(obj, "tb_top", rtl_sources() + tb_sources() + [ROOT / "tb/top/tb_top.sv"],
                                           ["SIMULATION", "TB_GOLDEN"] if golden else ["SIMULATION"], coverage, False,
                                           self.args.jobs,
                                           self.args.build.resolve() / f"build_{variant}.log")
        return self.binaries[variant]

    def write_board(self):
        folder = self.out / "board"
        folder.mkdir(exist_ok=True)
        end = 30 * 200_000
        (folder / "adc.txt").write_text("latency 11\nskew_ps_a 0\nskew_ps_b 0\nskew_ps_c 0\nstart_phase_a 0\n"
                                        "start_phase_b 0\nstart_phase_c 0\ndrift_ps 0\nseed 1\n")
        (folder / "samples.hex").write_text("0" * 84 + "\n")
        (folder / "events.txt").write_text(f"0 ref_loss {end + 1}\n{end} end\n")
        (folder / "expected.txt").write_text("")
        return folder

    # RUN
    def execute(self, case):
        folder = self.out / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in ("flash_out.txt", "flash.log"):
            (folder / stale).unlink(missing_ok=True)
        binary, error = self.binary(case.golden)
        if binary is None:
            return self.finish(case, False, error)
        if case.flash is not None:
            case.flash.dump(folder / "flash_in.txt")
        (folder / "host.txt").write_text(case.script)
        plusargs = [f"+scene={self.board}", f"+bus={self.args.bus}", "+linger_us=2000000",
                    f"+host_script={folder / 'host.txt'}", f"+flash_load={folder / 'flash_in.txt'}",
                    f"+flash_dump={folder / 'flash_out.txt'}", f"+flash_log={folder / 'flash.log'}"]
        # the first of two equal plusargs counts, so a case's own settings go first
        plusargs += case.plusargs + ["+" + p for p in self.settings["flash_plusargs"]]

        # Only runs that should pass count towards coverage; a planted case keeps its file in its folder.
        if self.args.coverage is not None:
            data = self.args.coverage.resolve() if case.expect == "pass" else folder
            data.mkdir(parents=True, exist_ok=True)
            plusargs.append(f"+verilator+coverage+file+{data / ('flashupdate_' + case.name + '.dat')}")
        ok, verdict, seconds, _ = run(binary, plusargs, folder, self.args.timeout)
        case.seconds = seconds
        if ok and case.check is not None:
            try:
                problem = case.check(folder)
            except (OSError, ValueError, KeyError, AssertionError) as error:
                problem = f"check could not run: {error!r}"
            if problem.startswith("= "):
                verdict += "; " + problem[2:]
            elif problem:
                ok, verdict = False, problem
        return self.finish(case, ok, verdict)

    def finish(self, case, ok, verdict):
        case.verdict = verdict
        if case.expect == "pass":
            case.passed = ok
        else:
            case.passed = not ok and bool(re.search(case.reason, verdict))
        with self.print_lock:
            print(f"{'PASS' if case.passed else 'FAIL'}  {case.name} (should {case.expect}, {case.seconds:.0f} s): "
                  f"{verdict}", flush=True)
            self.results.append(case)
        # A flash image is 16 MB and a full run keeps about 2,400 cases, so a
        # finished case drops its images; its input stays in flash_in.txt.
        case.flash = None
        case.check = None
        return case

    # A golden run on the flash a case left follows that case in the same worker.
    def run_all(self, cases):
        with ThreadPoolExecutor(max_workers=self.args.jobs) as pool:
            return list(pool.map(self.execute_and_follow, cases))

    # A trial the golden build boots is not confirmed, so the golden build runs once more.
    def execute_and_follow(self, case):
        self.execute(case)
        name = case.name
        boots = 0
        while self.golden and case.name.startswith(("cut_", "trial_never", "trial_slot_changed")) and boots < 2:
            try:
                flash = dump_of(self.out / name)
            except ValueError:
                break
            script, expected, booted = golden_script(self.settings, flash)

            def golden_check(folder, expected=expected):
                return expect_same(dump_of(folder), expected, "golden image")
            name = ("golden_" if boots == 0 else "golden_again_") + case.name
            follow = self.execute(Case(name, script.text(), flash, ["+flash_guard=7"], golden=True,
                                       check=golden_check))
            boots += 1
            if not (follow.passed and booted.trial):
                break
        return case


# CHECKS ON A RUN FOLDER
def cut_check(cut, wanted, start, reference, allowed):
    def check(folder):
        flash = dump_of(folder)
        got = read_log(folder / "flash.log")
        if not got.lost.startswith(f"power lost after command {cut}"):
            return "flash did not lose power after command %d" % cut
        ours = [(c.opcode, c.address) for c in got.commands]
        theirs = [(c.opcode, c.address) for c in reference[:cut]]
        if ours != theirs:
            return "command sequence differs from the uncut update"
        for sector in flash.changed_sectors(start):
            if sector not in allowed:
                return "sector %06x changed" % sector
        return expect_settle(flash, wanted)
    return check


def dump_of(folder):
    path = folder / "flash_out.txt"
    if not path.exists():
        raise ValueError("no flash dump")
    return boot.Flash.load(path)


def settle_text(boots):
    return ", ".join(("trial slot %d" if b.trial else "slot %d") % b.image if b.image else "golden image"
                     for b in boots)


# A passing check may return a note that starts with "= ".
def expect_settle(flash, wanted):
    boots = boot.settle(flash.copy())
    got = [(b.image, b.trial) for b in boots]
    if got != wanted:
        return "boot model runs %s" % settle_text(boots)
    return "= boot model runs " + settle_text(boots)


def expect_same(flash, model, what):
    for sector in flash.changed_sectors(model):
        return "%s: sector %06x differs from the model" % (what, sector)
    return ""


def main():
    parser = argparse.ArgumentParser(description="Flash update at top level, cut at every SPI command.")
    parser.add_argument("--cuts", choices=["ci", "all"], default="ci", help="one cut per command kind, or every cut")
    parser.add_argument("--build", type=Path, default=ROOT / "build/flash")
    parser.add_argument("--bus", choices=["aux", "eth"], default="aux")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock seconds per run")
    parser.add_argument("--golden", choices=["auto", "off"], default="auto",
                        help="run a GOLDEN build on the flash a cut left, when sweepsar_top has the parameter")
    parser.add_argument("--extra-starts", nargs="+", default=[], metavar="START",
                        help="starts also updated once, without cuts")
    parser.add_argument("--coverage", type=Path, metavar="FOLDER",
                        help="build with line coverage and write one file per passing case into FOLDER")
    args = parser.parse_args()
    runner = Runner(args)
    return 0 if plan(runner) else 1


def has_golden():
    text = (ROOT / "rtl/top/sweepsar_top.sv").read_text()
    header = text[:text.find(");")]
    return re.search(r"\bparameter\b[^;]*\bGOLDEN\b", header) is not None


def plan(runner):
    settings = runner.settings
    image = runner.image
    references = {}

    # UPDATE WITHOUT A CUT
    stage = []
    cut_starts = settings["ci_starts"] if runner.args.cuts == "ci" else list(settings["starts"])
    starts = cut_starts + [name for name in runner.args.extra_starts if name not in cut_starts]
    unknown = [name for name in starts if name not in settings["starts"]]
    if unknown:
        print(f"FAIL  no start named {', '.join(unknown)} in {CASES.name}")
        return False
    for start_name in starts:
        start = runner.start(start_name)
        model = start.copy()
        boot.host_update(model, image)
        slot = boot.target_slot(start)
        confirmed = boot.in_force(start).record.confirmed

        def check(folder, model=model, slot=slot, confirmed=confirmed):
            flash = dump_of(folder)
            log = read_log(folder / "flash.log")
            if trial_complete_from(log) is None:
                return "no complete trial record program in the flash log"
            return (expect_same(flash, model, "after the update")
                    or expect_settle(flash, [(slot, True), (confirmed, False)]))
        extra = ["+" + p for p in settings["starts"][start_name].get("plusargs", [])]
        case = Case("update_" + start_name, update_script(settings, start, image).text(), start,
                    [f"+flash_guard={runner.guard(start)}"] + extra, check=check)
        references[start_name] = case
        stage.append(case)

    # NEGATIVE CASES
    start = runner.start("slot1")
    stage.append(Case("guard_catches_target_erase", references["slot1"].script, start,
                      [f"+flash_guard={runner.guard(start) | 1 << boot.target_slot(start)}"],
                      expect="fail", reason="protected slot"))
    bad_image = bytearray(image)
    bad_image[300] &= 0x7E
    wrong = bad_crc_script(settings, start, image, bytes(bad_image)).text()
    wrong = wrong.replace("rd %06x %08x" % (FLASH_CRC, boot.crc32(bad_image)),
                          "rd %06x %08x" % (FLASH_CRC, boot.crc32(image)))
    stage.append(Case("crc_readback_catches_bad_slot", wrong, start, [f"+flash_guard={runner.guard(start)}"],
                      expect="fail", reason="reads"))

    # FAILED CRC
    start_records = start.copy()

    def bad_crc_check(folder, start=start_records):
        flash = dump_of(folder)
        for sector in (boot.SECTOR_A, boot.SECTOR_B, boot.LAUNCH):
            if flash.read(sector, boot.SECTOR) != start.read(sector, boot.SECTOR):
                return "sector %06x changed" % sector
        return expect_settle(flash, [(boot.in_force(start).record.confirmed, False)])
    stage.append(Case("bad_crc_refuses_trial", bad_crc_script(settings, start, image, bytes(bad_image)).text(),
                      start, [f"+flash_guard={runner.guard(start)}"], check=bad_crc_check))

    # trial slot changed after its record: the golden image rejects it and boots slot 1
    def corrupt_check(folder):
        flash = dump_of(folder)
        if boot.in_force(flash).record.state != boot.WRITTEN:
            return "no trial record in force"
        return expect_settle(flash, [(boot.in_force(start).record.confirmed, False)])
    # supervisor_kick of a confirmed image, and the same run against wrong expectations
    kick = kick_script(settings, start).text()
    guard = [f"+flash_guard={runner.guard(start)}"]
    stage.append(Case("kick_confirmed_image", kick, start, guard))
    for name, plusarg, reason in (("period", "+kick_cycles=4095", "supervisor_kick edges"),
                                  ("clear", "+kick_plant=clear", "while FLASH_STATUS bit 12 read clear"),
                                  ("blank", "+kick_plant=blank", "on a blank flash"),
                                  ("reset", "+kick_plant=high", "after reset")):
        stage.append(Case(f"kick_check_catches_wrong_{name}", kick, start, guard + [plusarg], expect="fail",
                          reason=reason))
    stage.append(Case("trial_slot_changed_after_record",
                      update_script(settings, start, image, corrupt_after_trial=True).text(), start,
                      [f"+flash_guard={runner.guard(start)}"], check=corrupt_check))

    # golden build on selection records that leave nothing to boot or name a slot too long
    if runner.golden:
        record_in_force = boot.in_force(start).record
        for name, record in (("blank_selection", None),
                             ("no_confirmed_slot", boot.Record(1, 0, 0, 0)),
                             ("length_over_slot", record_in_force.successor(confirmed_length=boot.SLOT_SIZE + 4))):
            flash = selection_only(start, record)
            script, expected, _ = golden_script(settings, flash)

            def golden_check(folder, expected=expected):
                return expect_same(dump_of(folder), expected, "golden image")
            stage.append(Case("golden_" + name, script.text(), flash, ["+flash_guard=7"], golden=True,
                              check=golden_check))

        # written trials that fail their check: one bit of slot 2 flipped, the same with slot 1
        # also flipped, and a trial length over a slot
        changed = written_trial(start, image, len(image))
        changed.data[boot.SLOT_BASE[2] + 300] ^= 0x10
        both = changed.copy()
        both.data[boot.SLOT_BASE[1] + 7] ^= 0x01
        for name, flash in (("trial_bit_flipped", changed), ("trial_and_slot1_bit_flipped", both),
                            ("trial_length_over_slot", written_trial(start, image, boot.SLOT_SIZE + 4))):
            stage.append(rejected_trial_case(settings, "golden_rejects_" + name, flash))
    runner.run_all(stage)

    # TRIAL THAT NEVER CONFIRMS AND ONE THAT DOES
    stage = []
    dumps = {}
    for start_name, case in references.items():
        try:
            dumps[start_name] = dump_of(runner.out / case.name)
        except ValueError:
            print(f"MISS  {start_name}: no flash after the update, later stages of this start are not run")
    if "slot1" in dumps:
        after = dumps["slot1"].copy()
        first = boot.golden_boot(after)
        confirmed = boot.in_force(runner.start("slot1")).record.confirmed

        def no_confirm_check(folder, after=after, confirmed=confirmed):
            flash = dump_of(folder)
            problem = expect_same(flash, after, "trial run")
            if problem:
                return problem
            second = boot.golden_boot(flash)
            if second.image != confirmed or not second.appended or second.appended[0].state != boot.REJECTED:
                return "after the supervisor reset the boot model runs %s" % settle_text([second])
            return ""
        if first.trial:
            stage.append(Case("trial_never_confirms", slot_script(settings, after, False).text(), after,
                              ["+flash_guard=7"], check=no_confirm_check))
            confirmed_model = after.copy()
            boot.confirm(confirmed_model, first.image)

            def confirm_check(folder, model=confirmed_model):
                return expect_same(dump_of(folder), model, "after BOOT_CONFIRM")
            stage.append(Case("trial_confirms", slot_script(settings, after, True).text(), after,
                              ["+flash_guard=7"], check=confirm_check))

        # the golden build on the flash the host left with slot 2 changed after its trial record
        if runner.golden:
            try:
                changed = dump_of(runner.out / "trial_slot_changed_after_record")
                stage.append(rejected_trial_case(settings, "golden_rejects_host_changed_trial", changed))
            except ValueError:
                runner.finish(Case("golden_rejects_host_changed_trial"), False,
                              "no flash after trial_slot_changed_after_record")

        # the boot model fed a corrupted trial record
        bad = dumps["slot1"].copy()
        position = boot.in_force(bad)
        bad.data[position.sector + boot.RECORD * position.position + 20] &= 0xFE
        problem = expect_settle(bad, [(boot.target_slot(runner.start("slot1")), True), (confirmed, False)])
        runner.finish(Case("boot_model_catches_bad_record", expect="fail", reason="boot model runs"),
                      problem.startswith("= "), problem)

    # CUTS
    for start_name, case in references.items():
        if start_name not in cut_starts:
            continue
        log = read_log(runner.out / case.name / "flash.log")
        if "update" not in log.marks or "reboot" not in log.marks:
            print(f"MISS  cuts of {start_name}: the update run did not reach its reboot")
            continue
        complete = trial_complete_from(log)
        if runner.args.cuts == "all":
            cuts = range(log.marks[settings["starts"][start_name]["sweep_from"]] + 1, log.marks["reboot"] + 1)
        else:
            cuts = sorted(set(cut_kinds(log).values()))
        start = runner.start(start_name)
        slot = boot.target_slot(start)
        confirmed = boot.in_force(start).record.confirmed
        allowed = set(range(boot.SLOT_BASE[slot], boot.SLOT_BASE[slot] + boot.SLOT_SIZE, boot.SECTOR))
        allowed |= {boot.SECTOR_A, boot.SECTOR_B}
        plusargs = [f"+flash_guard={runner.guard(start)}"] + case.plusargs[1:]
        for cut in cuts:
            wanted = [(slot, True), (confirmed, False)] if complete and cut >= complete else [(confirmed, False)]
            stage.append(Case(f"cut_{start_name}_{cut}", case.script, start, [f"+flash_cut={cut}"] + plusargs,
                              check=cut_check(cut, wanted, start, log.commands, allowed)))

        # the same checks against a wrong reference
        if start_name == "slot1":
            cut = min(cut_kinds(log).values())
            other = list(log.commands)
            other[cut - 1] = Command(cut, other[cut - 1].opcode, other[cut - 1].address ^ 0x100, "-")
            stage.append(Case("sequence_check_catches_other_order", case.script, start,
                              [f"+flash_cut={cut}"] + plusargs, expect="fail", reason="command sequence",
                              check=cut_check(cut, [(confirmed, False)], start, other, allowed)))
            cut = max(cut_kinds(log).values())
            stage.append(Case("sector_check_catches_slot_change", case.script, start,
                              [f"+flash_cut={cut}"] + plusargs, expect="fail", reason="sector .* changed",
                              check=cut_check(cut, [(confirmed, False)], start, log.commands, allowed - {boot.SECTOR_A})))
            low = settings["reconfig_low_ps"]
            stage.append(Case("reconfig_check_catches_wrong_width",
                              case.script.replace("reconfig 1000 %d %d" % tuple(low),
                                                  "reconfig 1000 %d %d" % (2 * low[0], 2 * low[1])),
                              start, plusargs, expect="fail", reason="reconfig_n low for"))
    runner.run_all(stage)

    # golden build against a model that writes nothing
    never = [c for c in runner.results if c.name == "golden_trial_never_confirms"]
    if not runner.golden:
        print("SKIP  golden: sweepsar_top has no GOLDEN parameter, the boot model is not compared with a golden build")
    elif never:

        start = boot.Flash.load(runner.out / never[0].name / "flash_in.txt")

        def unchanged_check(folder, expected=start):
            return expect_same(dump_of(folder), expected, "golden image")
        runner.run_all([Case("golden_compare_catches_wrong_model", never[0].script, start,
                             never[0].plusargs, golden=True, expect="fail", reason="differs",
                             check=unchanged_check)])

    # SUMMARY
    passed = sum(c.passed for c in runner.results)
    failed = [c for c in runner.results if not c.passed]
    lines = [f"{'PASS' if c.passed else 'FAIL'} {c.name} ({c.expect}): {c.verdict}" for c in runner.results]
    (runner.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"{passed} passed, {len(failed)} failed")
    for case in failed:
        print(f"  miss: {case.name}: {case.verdict}")
    return not failed


if __name__ == "__main__":
    sys.exit(main())
