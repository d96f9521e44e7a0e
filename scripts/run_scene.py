#!/usr/bin/env python3
import argparse
import fcntl
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import line_coverage

ROOT = Path(__file__).resolve().parent.parent


def rtl_sources():
    first = [ROOT / "rtl/pkg/sar_pkg.sv", ROOT / "rtl/pkg/cdc_lib.sv", ROOT / "rtl/quicklook/ql_pkg.sv"]
    rest = sorted(p for p in ROOT.glob("rtl/*/*.sv") if p not in first)
    return first + rest


def tb_sources():
    models = [ROOT / "tb/models/tb_pkg.sv"]
    models += sorted(p for p in (ROOT / "tb/models").glob("*.sv") if p.name != "tb_pkg.sv")
    return sorted((ROOT / "tb/prims").glob("*.sv")) + models


def include_files():
    return sorted((ROOT / "tb/top").glob("*.svh"))


def config_files():
    return [p for p in (ROOT / "rtl/lint.vlt", ROOT / "tb/top/tb.vlt") if p.exists()]


# BUILD
def build(obj_dir, top, sources, defines, coverage, trace, jobs, log, flags=()):
    binary = obj_dir / ("V" + top)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ps/1ps",
               "-Wno-fatal", "--top-module", top, "--Mdir", str(obj_dir), "-o", "V" + top,
               "--relative-includes", "-CFLAGS", "-O1", "-I" + str(ROOT / "tb/top")] + list(flags)
    command += ["+define+" + d for d in defines]
    command += ["-I" + str(ROOT / "tb/top")]
    if coverage:
        command += ["--coverage-line"]
    if trace:
        command += ["--trace-fst", "+define+TB_TRACE"]
    command += [str(p) for p in config_files()] + [str(p) for p in sources]

    # skip the build when neither the command nor any source changed; the job count does not count
    stamp = obj_dir / "build.stamp"
    recipe = [arg for index, arg in enumerate(command) if "-j" not in (arg, command[index - 1])]
    digest = hashlib.sha256(" ".join(recipe).encode())
    for p in sources + config_files() + include_files():
        digest.update(p.read_bytes())
    obj_dir.mkdir(parents=True, exist_ok=True)

    # Two make targets can share a build folder (flash-update and the flash image runs), so the
    # folder is locked and the second one finds the binary current.
    with open(obj_dir / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
            return binary, None
        if binary.exists():
            binary.unlink()
        with open(log, "w") as out:
            out.write(" ".join(command) + "\n")
            out.flush()
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not binary.exists():
            return None, f"build failed, see {log}"
        stamp.write_text(digest.hexdigest())
    return binary, None


# RUN
def run(binary, plusargs, out_dir, timeout, log_name="sim.log"):
    out_dir.mkdir(parents=True, exist_ok=True)
    log = out_dir / log_name
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(binary)] + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                    cwd=out_dir, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    verdict = None
    for line in text.splitlines():
        if line.startswith("RESULT "):
            verdict = line
    if code is None:
        return False, f"timed out after {timeout} s", seconds, text
    if verdict is None:
        lines = [l for l in text.splitlines() if "%Error" in l or "ERROR" in l]
        lines = lines or [l for l in text.splitlines() if l.strip()][-1:] or ["no output"]
        return False, f"no RESULT line, exit {code}: {lines[0][:200]}", seconds, text
    # an assertion or error message from the design fails the scene even when records match
    errors = [l for l in text.splitlines() if l.startswith("%Error") or "%Error:" in l or "%Fatal" in l]
    passed = verdict.startswith("RESULT PASS") and code == 0 and not errors
    if verdict.startswith("RESULT PASS") and errors:
        return False, f"{verdict[len('RESULT '):]}, but {len(errors)} simulator errors: {errors[0][:160]}", seconds, text
    return passed, verdict[len("RESULT "):], seconds, text


def coverage_summary(dat_files, out_dir):
    try:
        counts = line_coverage.line_counts(dat_files, out_dir / "coverage.info", ROOT / "rtl")
    except RuntimeError:
        return None
    rows = [(name, sum(1 for c in lines.values() if c > 0), len(lines)) for name, lines in sorted(counts.items())]
    return rows, sum(row[1] for row in rows), sum(row[2] for row in rows)


# QUICK-LOOK DATAGRAMS
# A frame of ql_expected.txt marked "header" holds a line flagged CHIP_A to CHIP_C or COND_CHANGE,
# whose payload the model does not predict, so only its Ethernet, IPv4, UDP and datagram headers
# (82 bytes) and its length are compared. The image counts trigger time from its own start, so
# header word 2 is compared with word 2 of the recorded line of the same sequence number.
QL_HEADER_BYTES = 14 + 20 + 8 + 40
QL_SEQ_AT = 14 + 20 + 8 + 4
QL_TIME_AT = QL_SEQ_AT + 4
QL_SEGMENT_AT = QL_SEQ_AT + 18


def replay_datagrams(scene, out, path):
    """The scene's expected datagrams from the tap samples of its run, written to path, and the
    run's processing pulses against the model's cycle counts: (error, timeline error)."""
    sys.path.insert(0, str(ROOT))
    from model import scenes
    taps, timeline = out / "ql_taps.txt", out / "ql_timeline.txt"
    for path_needed in (taps, timeline):
        if not path_needed.is_file():
            return f"no {path_needed.name} from the testbench", None
    try:
        _, differences = scenes.replay(scene, taps, path, timeline)
    except scenes.SceneError as error:
        return f"replay: {error}", None
    except Exception as error:  # a crash of the model fails the scene, it never passes it
        return f"replay crashed: {type(error).__name__}: {error}", None
    return None, differences


def check_datagrams(scene, out):
    """None when the frames the PHY captured match the expected ones and the run's processing
    pulses match the model's cycle counts, else the first difference of each.

    A default-setup scene has only the replay. A quick-look scene is compared with the expectation
    of its expansion, and that must then equal the replay from the same run's tap times."""
    expected_path, received_path = scene / "ql_expected.txt", out / "ql_received.txt"
    replay_path = timeline_error = None
    if (scene / "ql_scene.json").is_file():
        replay_path = out / ("ql_replay.txt" if expected_path.is_file() else "ql_expected.txt")
        if replay_path.exists():
            replay_path.unlink()
        error, timeline_error = replay_datagrams(scene, out, replay_path)
        if error is not None:
            return error
        if not expected_path.is_file():
            expected_path, replay_path = replay_path, None
    error = compare_datagrams(expected_path, received_path, out)
    if error is None and replay_path is not None:
        ours = expected_path.read_text().splitlines()
        replayed = replay_path.read_text().splitlines()
        differs = next((k for k in range(max(len(ours), len(replayed)))
                        if ours[k:k + 1] != replayed[k:k + 1]), None)
        if differs is not None:
            error = f"the replay from the tap times differs from the expansion at datagram {differs + 1}"
    errors = [e for e in (error, timeline_error) if e is not None]
    return "; ".join(errors) if errors else None


def compare_datagrams(expected_path, received_path, out):
    if not received_path.is_file():
        return "no ql_received.txt from the PHY model"
    received = []
    for number, line in enumerate(received_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            return f"ql_received.txt line {number} does not parse"
        received.append(bytes.fromhex(fields[1]))
    expected = []
    if expected_path.is_file():
        for number, line in enumerate(expected_path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("full", "header"):
                return f"ql_expected.txt line {number} does not parse"
            expected.append((fields[0], bytes.fromhex(fields[1])))
    # Sequence numbers start again after an Ethernet reset, so the first segment of a group takes
    # the first recorded line of its number after the line of the group before it.
    recorded = []
    if expected:
        records_path = out / "records.txt"
        if not records_path.is_file():
            return "no records.txt to take the trigger times from"
        for line in records_path.read_text().splitlines():
            fields = line.split()
            if len(fields) > 4 and fields[0] == "L":
                recorded.append((int(fields[3], 16), bytes.fromhex(fields[4])))
    cursor = 0
    for index, ((mode, want), got) in enumerate(zip(expected, received)):
        seq = int.from_bytes(want[QL_SEQ_AT:QL_SEQ_AT + 4], "big")
        first = cursor + 1 if index and want[QL_SEGMENT_AT] == 0 else cursor
        found = next((k for k in range(first, len(recorded)) if recorded[k][0] == seq), None)
        if found is None:
            return f"datagram {index + 1} starts with line {seq}, which was not recorded"
        cursor = found
        want = want[:QL_TIME_AT] + recorded[found][1] + want[QL_TIME_AT + 4:]
        if len(got) != len(want):
            return f"datagram {index + 1} has {len(got)} bytes, expected {len(want)}"
        limit = QL_HEADER_BYTES if mode == "header" else len(want)
        diff = next((k for k in range(limit) if got[k] != want[k]), None)
        if diff is not None:
            return f"datagram {index + 1} differs from byte {diff} ({got[diff]:02x}, expected {want[diff]:02x})"
    if len(received) != len(expected):
        return f"{len(received)} datagrams received, {len(expected)} expected"
    return None


# UNIT TESTS OF THE MODELS
UNIT_CASES = [
    ("adc_capture_tb", [], "pass"),
    ("delayf_tb", [], "pass"),
    ("rec_link_tb", ["+case=good"], "pass"),
    ("rec_link_tb", ["+case=abort"], "pass"),
    ("rec_link_tb", ["+case=bad_symbol"], "fail"),
    ("rec_link_tb", ["+case=bad_disparity"], "fail"),
    ("rec_link_tb", ["+case=bad_crc"], "fail"),
    ("rec_link_tb", ["+case=missing"], "fail"),
    ("rec_link_tb", ["+case=extra"], "fail"),
    ("rec_link_tb", ["+case=wrong_word"], "fail"),
    ("rec_link_tb", ["+case=one_idle"], "fail"),
    ("eth_loop_tb", ["+rgmii_tx_sample_ps=1"], "pass"),
    ("eth_loop_tb", ["+rgmii_tx_sample_ps=2000"], "fail"),
]


def write_unit_scene(folder):
    folder.mkdir(parents=True, exist_ok=True)
    state = 12345
    packed = []
    for _ in range(3000):
        number = 0
        for _ in range(24):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            number = (number << 14) | ((state >> 8) & 0x3FFF)
        packed.append(f"{number:084x}")
    (folder / "samples.hex").write_text("\n".join(packed) + "\n")
    (folder / "adc.txt").write_text("latency 9\nskew_ps_a 0\nskew_ps_b 5800\nskew_ps_c -5900\n"
                                    "start_phase_a 0\nstart_phase_b 5\nstart_phase_c 17\n"
                                    "drift_ps 300\nseed 7\n")
    (folder / "events.txt").write_text("900 slip 1\n1200 fco_loss 2 40\n1500 ref_loss 100\n2900 end\n")
    (folder / "expected.txt").write_text("")


def run_unit(args, build_dir):
    scene = build_dir / "unit_scene"
    write_unit_scene(scene)
    passed = failed = 0
    built = {}
    for top, plusargs, want in UNIT_CASES:
        if top not in built:
            sources = [ROOT / "rtl/pkg/sar_pkg.sv"] + tb_sources() + [ROOT / "tb/models/tests" / f"{top}.sv"]
            obj = build_dir / f"obj_{top}"
            built[top] = build(obj, top, sources, [], False, False, args.jobs, build_dir / f"build_{top}.log")
        binary, error = built[top]
        name = top + (" " + " ".join(plusargs) if plusargs else "")
        if binary is None:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        out = build_dir / "unit" / (top + "".join(re.sub(r"\W", "_", p) for p in plusargs))
        ok, verdict, seconds, _ = run(binary, [f"+scene={scene}"] + plusargs, out, args.timeout)
        timed_out = verdict.startswith("timed out") or verdict.startswith("no RESULT")
        good = (ok if want == "pass" else (not ok and not timed_out))
        print(f"{'PASS' if good else 'FAIL'}  {name} (should {want}, {seconds:.0f} s): {verdict}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# PLANTED FAULTS
# Each changes one expectation of an expanded scene; the run must fail with the message given.
def plant_resume_reason(folder):
    lines = (folder / "expected.txt").read_text().splitlines()
    for i, line in enumerate(lines):
        words = line.split()
        if words[0] == "G" and words[3] != "00000000" and words[5] == "00000004":
            words[5] = "00000003"
            lines[i] = " ".join(words)
            (folder / "expected.txt").write_text("\n".join(lines) + "\n")
            return f"word 3 is 00000004, expected.txt line {i + 1} has 00000003"
    return None


def plant_first(folder, index, change, kind="first"):
    lines = (folder / "events.txt").read_text().splitlines()
    firsts = [i for i, line in enumerate(lines) if line.split()[1:2] == [kind]]
    if index >= len(firsts):
        return None
    words = lines[firsts[index]].split()
    signature = change(words)
    lines[firsts[index]] = " ".join(words)
    (folder / "events.txt").write_text("\n".join(lines) + "\n")
    return f"events.txt line {firsts[index] + 1} ({kind} {words[3]} {words[4]}) {signature}"


def first_status(words):
    words[7] = "0" if words[7] != "0" else "2"
    return "completed with status"


def first_data(words):
    words[5] = f"{int(words[5], 16) ^ 0x3:08x}"
    return "read"


def plant_chip_flag(folder):
    lines = (folder / "expected.txt").read_text().splitlines()
    for i, line in enumerate(lines):
        words = line.split()
        if words[0] == "L" and int(words[5], 16) >> 16 & 0x7:
            words[5] = f"{int(words[5], 16) & ~(0x7 << 16):08x}"
            lines[i] = " ".join(words)
            (folder / "expected.txt").write_text("\n".join(lines) + "\n")
            return f"word 3 is"
    return None


def plant_other_chip(folder, kind, signature):
    """The first event of the kind names another chip than the one the scene was made for: the
    testbench stops another chip's bit clock (sclk_stop), or checks a chip that is not training
    for a training in progress (training)."""
    lines = (folder / "events.txt").read_text().splitlines()
    for i, line in enumerate(lines):
        words = line.split()
        if words[1:2] == [kind]:
            words[2] = "a" if words[2] != "a" else "b"
            lines[i] = " ".join(words)
            (folder / "events.txt").write_text("\n".join(lines) + "\n")
            return signature
    return None


def plant_ql_header(folder):
    """The expected header of the first header-only datagram loses its line flags."""
    path = folder / "ql_expected.txt"
    lines = path.read_text().splitlines() if path.is_file() else []
    for number, line in enumerate(lines):
        mode, frame = line.split()
        if mode == "header":
            flags = QL_SEQ_AT + 8
            frame = bytearray.fromhex(frame)
            frame[flags:flags + 2] = b"\0\0"
            lines[number] = f"{mode} {frame.hex()}"
            path.write_text("\n".join(lines) + "\n")
            return f"datagram {number + 1} differs from byte {flags + 1}"
    return None


def plant_ql_spectrum(folder):
    """The image gets another spectrum than the replay predicts with."""
    path = folder / "ql_spectrum.hex"
    if not path.is_file() or not (folder / "ql_scene.json").is_file():
        return None
    words = path.read_text().split()
    words[1:4096:64] = ["7fff0000"] * len(words[1:4096:64])
    path.write_text("\n".join(words) + "\n")
    return "datagram 1 differs from byte"


def plant_ql_timing(folder, name, change, signature):
    """The replay predicts with one cycle count of the quick-look changed."""
    path = folder / "ql_scene.json"
    if not path.is_file():
        return None
    scene = json.loads(path.read_text())
    sys.path.insert(0, str(ROOT))
    from model import quicklook
    timing = scene.setdefault("quicklook", {}).setdefault("timing", {})
    timing[name] = [value + change for value in quicklook.TIMING[name]]
    path.write_text(json.dumps(scene))
    return signature


def plant_ql_eth_reset(folder):
    """The replay ignores the Ethernet reset, so it sends the group in flight and takes later lines."""
    path = folder / "ql_scene.json"
    if not path.is_file():
        return None
    scene = json.loads(path.read_text())
    if not any(e[1] == "reset" and e[2] == "eth" for e in scene["events"]):
        return None
    scene.setdefault("quicklook", {})["ignored_resets"] = ["eth"]
    path.write_text(json.dumps(scene))
    return "0 datagrams received"


def plant_plusarg(folder, plusarg, signature):
    with open(folder / "plusargs.txt", "a") as handle:
        handle.write(plusarg + "\n")
    return signature


PLANTS = {
    "resume_reason": plant_resume_reason,
    "first_status": lambda folder: plant_first(folder, 0, first_status),
    "first_data": lambda folder: plant_first(folder, 1 if (folder / "events.txt").read_text().count(" first ") > 1 else 0,
                                             first_data),
    "first_masked": lambda folder: plant_first(folder, 0, first_data),
    "cut_status": lambda folder: plant_first(folder, 0, first_status, "cut"),
    "chip_flag": plant_chip_flag,
    "ql_header": plant_ql_header,
    "ql_spectrum": plant_ql_spectrum,
    "ql_engine_pass": lambda folder: plant_ql_timing(folder, "engine_extra", 1, "out_last of line"),
    "ql_handover": lambda folder: plant_ql_timing(folder, "scaling", 1, "hand-over of line"),
    "ql_eth_reset": plant_ql_eth_reset,
    "other_chip": lambda folder: plant_other_chip(folder, "sclk_stop", "word 3 is"),
    "training_chip": lambda folder: plant_other_chip(folder, "training", "not inside a training"),
    "eye_margin": lambda folder: plant_plusarg(folder, "+eye_min_ps=1300", "below 1300 ps"),
    "setup_writes": lambda folder: plant_plusarg(folder, "+adc_setup_writes=2", "expected 2 and 00"),
    # over Ethernet, with the counts expected to survive the Ethernet reset
    "counts_kept": lambda folder: plant_plusarg(folder, "+bus=eth +rx_count_keep +stop_on_error",
                                                "after the Ethernet reset, expected"),
}


# Each builds the testbench with one RTL file replaced by its copy from an earlier commit, kept in
# tests/cases/plants, and the run stops at its first error. The clock start-up of c81d779 released the ADC domain at the end
# of every watchdog restart, so a training request during a bit-clock stop was answered OK. The lane
# training of 4f3e43c went back to running after a reset that cut a training with automatic training
# off, so the chip rejoined with its data lanes on sweep taps and FE_STATUS bit 0 clear.
RTL_PLANTS = {
    "train_cut_4f3e43c": ("rtl/frontend/adc_train.sv", "tests/cases/plants/adc_train_4f3e43c.sv",
                          "(rd 000244) read"),
    "clock_start_c81d779": ("rtl/frontend/adc_clock_start.sv", "tests/cases/plants/adc_clock_start_c81d779.sv",
                            "(wr 000240) completed with status 0, expected 2"),
}


def plant_rtl(name, folder, build_dir, jobs):
    path, replacement, signature = RTL_PLANTS[name]
    old = ROOT / replacement
    if not old.is_file():
        return None, f"no planted file {replacement}"
    sources = [old if p == ROOT / path else p for p in rtl_sources()]
    binary, error = build(build_dir / f"obj_{name}", "tb_top", sources + tb_sources() + [ROOT / "tb/top/tb_top.sv"],
                          build_defines(needs_quicklook(folder)), False, False, jobs, build_dir / f"build_{name}.log")
    if binary is None:
        return None, error
    with open(folder / "plusargs.txt", "a") as handle:
        handle.write("+stop_on_error\n")
    return binary, signature


def needs_quicklook(folder):
    return (folder / "ql_scene.json").is_file()


def build_defines(quicklook):
    return ["SIMULATION", "TB_QUICKLOOK"] if quicklook else ["SIMULATION"]


def scene_plusargs(folder):
    path = folder / "plusargs.txt"
    return path.read_text().split() if path.is_file() else []


def run_planted(binary, scene, names, build_dir, timeout, jobs):
    """One run with every named fault planted; each must show its own error."""
    folder = build_dir / "planted" / scene.name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(scene, folder)
    signatures = {}
    for name in names:
        if name in RTL_PLANTS:
            binary, signature = plant_rtl(name, folder, build_dir, jobs)
            if binary is None:
                print(f"FAIL  {scene.name} planted {name}: {signature}")
                return False
        else:
            signature = PLANTS[name](folder)
        if signature is None:
            print(f"FAIL  {scene.name} planted {name}: nothing to plant")
            return False
        signatures[name] = signature
    plusargs = scene_plusargs(folder)
    if not any(p.startswith("+bus=") for p in plusargs):
        plusargs.append("+bus=aux")
    out = build_dir / "runs" / ("planted_" + scene.name)
    ok, verdict, seconds, text = run(binary, [f"+scene={folder.resolve()}"] + plusargs, out, timeout)
    errors = [line for line in text.splitlines() if " ERROR " in line]
    datagrams = check_datagrams(folder, out)
    if datagrams is not None:
        ok, verdict = False, f"FAIL {datagrams}"
        errors.append(datagrams)
    good = not ok and verdict.startswith("FAIL")
    for name, signature in signatures.items():
        seen = any(signature in line for line in errors)
        print(f"{'PASS' if seen and good else 'FAIL'}  {scene.name} planted {name} "
              f"(should fail, {seconds:.0f} s): {'seen' if seen else 'not seen'}: {signature}")
        good &= seen
    return good


# CASE LISTS
# One run a line: scene folder name, pass or fail, for fail the texts that must each appear in an
# error of the run, then plusargs. A failing case passes only when its own checks fail.
def read_cases(path, scene_root):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = shlex.split(line, comments=True)
        if not words:
            continue
        texts = [w for w in words[2:] if not w.startswith("+")]
        plusargs = words[2 + len(texts):]
        if len(words) < 2 or words[1] not in ("pass", "fail") or (words[1] == "fail") != bool(texts) \
                or not all(p.startswith("+") for p in plusargs):
            raise SystemExit(f"{path}:{number}: expected <scene> pass|fail [<error text>...] [+plusarg...]")
        cases.append(dict(scene=scene_root / words[0], plusargs=plusargs, want=words[1], texts=texts,
                          label=" ".join([words[0]] + plusargs), out=f"{path.stem}_{number:02d}_{words[0]}"))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Build the top-level testbench once and run scene folders.")
    parser.add_argument("scenes", nargs="*", type=Path, help="expanded scene folders")
    parser.add_argument("--build", type=Path, default=ROOT / "build/sim")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock seconds per scene")
    parser.add_argument("--bus", choices=["aux", "eth"], default="aux", help="register path")
    parser.add_argument("--coverage", action="store_true", help="line coverage of rtl/")
    parser.add_argument("--trace", action="store_true", help="FST waveform per scene")
    parser.add_argument("--jobs", type=int, default=2, help="build jobs")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulator plusarg")
    parser.add_argument("--unit", action="store_true", help="run the unit tests of the models")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--planted", action="append", default=[], metavar="SCENE:FAULT,FAULT",
                        help="also run a copy of an expanded scene with faults planted; it must fail")
    parser.add_argument("--cases", type=Path, help="case list, scenes taken from --scene-root")
    parser.add_argument("--scene-root", type=Path, default=ROOT / "build/scenes", help="expanded scenes of --cases")
    parser.add_argument("--parallel", type=int, default=1, help="scenes run at once")
    args = parser.parse_args()

    build_dir = args.build.resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator") is None:
        print("FAIL  verilator not found")
        print("0 passed, 1 failed")
        return 1
    if args.unit:
        ok = run_unit(args, build_dir)
        if not args.scenes:
            return 0 if ok else 1
    cases = read_cases(args.cases, args.scene_root) if args.cases else []
    cases += [dict(scene=scene, plusargs=[], want="pass", texts=[], label=scene.name, out=scene.name)
              for scene in args.scenes]
    if not cases and not args.planted:
        parser.error("no scene folders given")

    variant = "cov" if args.coverage else "trace" if args.trace else "plain"
    # The Ethernet unit shortens its PHY reset and link hold under SIMULATION. Every run gets it,
    # because a case list can put one scene on Ethernet while the others use the internal bus.
    # A scene with the quick-look on (ql_scene.json in its folder) runs on the upgrade build, every
    # other scene on the shipping build, which has no quick-look.
    kinds = {needs_quicklook(case["scene"]) for case in cases}
    kinds |= {needs_quicklook(Path(item.partition(":")[0])) for item in args.planted}
    def build_kind(quicklook):
        name = variant + ("_ql" if quicklook else "")
        return build(build_dir / f"obj_{name}", "tb_top", rtl_sources() + tb_sources() + [ROOT / "tb/top/tb_top.sv"],
                     build_defines(quicklook), args.coverage, args.trace, args.jobs, build_dir / f"build_{name}.log")

    with ThreadPoolExecutor(max_workers=2) as pool:
        binaries = dict(zip(sorted(kinds), pool.map(build_kind, sorted(kinds))))
    runs_dir = build_dir / "runs"

    def run_case(case):
        scene = case["scene"]
        binary, error = binaries[needs_quicklook(scene)]
        if binary is None:
            return False, error, 0
        missing = [f for f in ("samples.hex", "events.txt", "expected.txt", "adc.txt") if not (scene / f).is_file()]
        if missing:
            return False, f"missing {', '.join(missing)}", 0
        out = runs_dir / case["out"]
        plusargs = [f"+scene={scene.resolve()}"] + case["plusargs"] + ["+" + p.lstrip("+") for p in args.plusarg]
        if not any(p.startswith("+bus=") for p in plusargs):
            plusargs.append(f"+bus={args.bus}")
        plusargs += scene_plusargs(scene)
        if args.verbose:
            plusargs.append("+verbose")
        if args.trace:
            plusargs += ["+trace", f"+trace_file={out / 'trace.fst'}"]
        if args.coverage:
            plusargs.append(f"+verilator+coverage+file+{out / 'coverage.dat'}")
        ok, verdict, seconds, text = run(binary, plusargs, out, args.timeout)
        datagrams = check_datagrams(scene, out)
        if datagrams is not None:
            ok, verdict = False, f"{verdict}, but {datagrams}"
        elif (scene / "ql_expected.txt").is_file():
            verdict = f"{verdict}, datagrams {len((scene / 'ql_expected.txt').read_text().splitlines())}"
            if (out / "ql_replay.txt").is_file():
                verdict += ", equal to the replay"
        elif (out / "ql_expected.txt").is_file():
            frames = [line.split()[0] for line in (out / "ql_expected.txt").read_text().splitlines()]
            verdict = f"{verdict}, datagrams {len(frames)} on replay ({frames.count('header')} header only)"
        if case["want"] == "fail":
            errors = [line for line in text.splitlines() if "ERROR" in line]
            missing = [t for t in case["texts"] if not any(t in line for line in errors)]
            caught = not ok and verdict.startswith("FAIL") and not missing
            detail = f"missing error '{missing[0]}', " if missing else "caught, "
            return caught, f"should fail: {detail}{verdict}", seconds
        return ok, verdict, seconds

    # longest scenes first, reported in the order given
    def length(case):
        samples = case["scene"] / "samples.hex"
        return samples.stat().st_size if samples.is_file() and "+stop_on_error" not in case["plusargs"] else 0

    order = sorted(range(len(cases)), key=lambda i: -length(cases[i]))
    with ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        finished = dict(zip(order, pool.map(run_case, [cases[i] for i in order])))
    results = [finished[i] for i in range(len(cases))]
    passed = failed = 0
    dat_files = []
    for case, (ok, verdict, seconds) in zip(cases, results):
        print(f"{'PASS' if ok else 'FAIL'}  {case['label']} ({seconds:.0f} s): {verdict}")
        passed += ok
        failed += not ok
        out = runs_dir / case["out"]
        if args.coverage and (out / "coverage.dat").exists():
            dat_files.append(out / "coverage.dat")
    for item in args.planted:
        folder, _, names = item.partition(":")
        binary, _ = binaries[needs_quicklook(Path(folder))]
        if binary is None or not run_planted(binary, Path(folder), names.split(","), build_dir, args.timeout,
                                               args.jobs):
            failed += 1
        else:
            passed += 1
    if args.coverage:
        summary = coverage_summary(dat_files, build_dir) if dat_files else None
        if summary is None:
            print("FAIL  coverage: no coverage data")
            failed += 1
        else:
            rows, hit, total = summary
            for path, file_hit, file_total in rows:
                print(f"  {path}: {file_hit}/{file_total} lines")
            print(f"line coverage of rtl/: {hit}/{total} ({100.0 * hit / max(total, 1):.1f} %)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
