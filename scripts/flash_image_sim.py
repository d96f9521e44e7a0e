#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model import boot                                            # noqa: E402
from scripts import flash_update                                  # noqa: E402
from scripts.flash_update import Case, dump_of, expect_same, read_log   # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
WRITES = {0x02: "program", 0xD8: "erase", 0x20: "erase"}
CRC_CYCLES = 35                     # eth_clk cycles per byte of a slot check
ETH_NS = 8
SAMPLE_NS = 1000 / 30


class Runner(flash_update.Runner):
    def __init__(self, args, limit_us):
        self.limit_us = limit_us
        super().__init__(args)
        self.out = args.build.resolve() / "flash_image"

    # The board scene outlasts the golden image's checks, so that only the host script ends the run.
    def write_board(self):
        folder = self.args.build.resolve() / "flash_image" / "board"
        folder.mkdir(parents=True, exist_ok=True)
        end = int((self.limit_us + 2000) * 1000 / SAMPLE_NS)
        (folder / "adc.txt").write_text("latency 11\nskew_ps_a 0\nskew_ps_b 0\nskew_ps_c 0\nstart_phase_a 0\n"
                                        "start_phase_b 0\nstart_phase_c 0\ndrift_ps 0\nseed 1\n")
        (folder / "samples.hex").write_text("0" * 84 + "\n")
        (folder / "events.txt").write_text(f"0 ref_loss {end + 1}\n{end} end\n")
        (folder / "expected.txt").write_text("")
        return folder


# STAND-IN PARTS
# A Lattice header and the preamble in front of a pattern, so that the image script takes them.
def standin_part(length, seed):
    head = b"\xff\x00Part: LFE5U-85F-8CABGA756\x00\xff\xff\xff\xbd\xb3"
    return head + boot.pattern(length - len(head), seed)


def make_standin(description, folder):
    folder.mkdir(parents=True, exist_ok=True)
    parts = json.loads(description.read_text())
    for name in ("golden", "slot"):
        (folder / f"{name}.bit").write_bytes(standin_part(parts[name]["length"], parts[name]["seed"]))
    command = [sys.executable, str(ROOT / "scripts/flash_image.py"), "--golden", str(folder / "golden.bit"),
               "--slot", str(folder / "slot.bit"), "--out", str(folder / "flash.bin"),
               "--manifest", str(folder / "flash.manifest")]
    if subprocess.run(command).returncode != 0:
        raise SystemExit("stand-in flash image not written")
    return folder / "flash.bin"


# CHECKS
def writes_of(folder):
    log = read_log(folder / "flash.log")
    if not log.commands:
        raise ValueError("flash log holds no command")
    return [(WRITES[c.opcode], c.address) for c in log.commands if c.opcode in WRITES]


def boot_check(expected, writes):
    def check(folder):
        flash = dump_of(folder)
        problem = expect_same(flash, expected, "golden image")
        if problem:
            return problem
        if boot.launch_target(flash) != 1:
            return "launch sector does not hold the jump to slot 1"
        done = writes_of(folder)
        if done != writes:
            return "flash writes %s, expected %s" % (listing(done), listing(writes))
        return "= slot 1 booted, flash writes %s" % listing(done)
    return check


def listing(writes):
    return ", ".join("%s %06X" % write for write in writes) or "none"


def main():
    parser = argparse.ArgumentParser(description="Golden build at top level on a production flash image.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--image", type=Path, help="binary flash image from flash_image.py")
    source.add_argument("--standin", type=Path, help="stand-in part sizes, written into an image first")
    parser.add_argument("--build", type=Path, default=ROOT / "build/flash")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, help="wall-clock seconds per run (default from the slot length)")
    args = parser.parse_args()

    path = args.image or make_standin(args.standin, args.build.resolve() / "flash_image" / "standin")
    image = path.read_bytes()
    if len(image) != boot.FLASH_SIZE:
        print("FAIL  %s is %d bytes, the flash %d" % (path, len(image), boot.FLASH_SIZE))
        return 1
    flash = boot.Flash(image)
    current = boot.in_force(flash)
    if current is None or current.record.confirmed != 1 or current.record.trial:
        print("FAIL  %s: no record with slot 1 confirmed and no trial" % path)
        return 1

    # Ethernet reset, scan and launch rewrite take under 1 ms, and the slot check 35 cycles a byte.
    length = current.record.confirmed_length
    limit_us = 2000 + int(1.25 * length * CRC_CYCLES * ETH_NS / 1000)
    runner_args = argparse.Namespace(build=args.build, bus="aux", jobs=args.jobs, golden="auto",
                                     timeout=args.timeout or 600 + length // 200, coverage=None)
    runner = Runner(runner_args, limit_us)
    if not runner.golden:
        print("FAIL  sweepsar_top has no GOLDEN parameter")
        return 1
    low = runner.settings["reconfig_low_ps"]
    script = "reconfig %d %d %d\nend\n" % (limit_us, low[0], low[1])
    print("slot 1 of %d bytes, reconfig_n expected within %d us of simulated time" % (length, limit_us))

    # as written, and with the launch sector left at the golden image by a golden image that stayed
    cases = []
    for name, start, writes in (("boots_slot1", flash, []),
                                ("rewrites_launch", flash.copy(), [("erase", boot.LAUNCH), ("program", boot.LAUNCH)])):
        if writes:
            boot.write_launch(start, 0)
        expected = start.copy()
        booted = boot.golden_boot(expected)
        if booted.image != 1 or booted.trial or booted.appended:
            print("FAIL  %s: the boot model runs %s" % (name, "; ".join(booted.actions)))
            return 1
        cases.append(Case("image_" + name, script, start, ["+flash_guard=7"], golden=True,
                          check=boot_check(expected, writes)))

    # slot 1 with one bit inverted against the expectations of the intact image (inverted, not
    # cleared, so the byte changes whatever the bitstream holds there)
    corrupt = flash.copy()
    corrupt.data[boot.SLOT_BASE[1] + length // 2] ^= 0x01
    if bytes(corrupt.data) == bytes(flash.data):
        print("FAIL  the corrupted image equals the intact one")
        return 1
    cases.append(Case("image_check_catches_corrupt_slot", script, corrupt, ["+flash_guard=7"], golden=True,
                      expect="fail", reason="no pulse on reconfig_n", check=boot_check(flash, [])))
    runner.run_all(cases)

    # the launch rewrite judged against a golden image that must not write
    rewrite = runner.out / "image_rewrites_launch"
    try:
        problem = boot_check(flash, [])(rewrite) if writes_of(rewrite) else "run left no launch rewrite"
    except (OSError, ValueError) as error:
        problem = "check could not run: %r" % error
    runner.finish(Case("image_write_check_catches_launch_rewrite", expect="fail", reason="flash writes"),
                  problem.startswith("= "), problem)

    passed = sum(c.passed for c in runner.results)
    failed = [c for c in runner.results if not c.passed]
    lines = [f"{'PASS' if c.passed else 'FAIL'} {c.name} ({c.expect}, {c.seconds:.0f} s): {c.verdict}"
             for c in runner.results]
    (runner.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"{passed} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
