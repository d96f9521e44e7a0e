#!/usr/bin/env python3
import argparse
import csv
import os
import shutil
import stat
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UNITS = ["unit-link", "unit-eth", "unit-dsp", "unit-ctrl", "unit-align", "unit-line", "unit-frontend", "unit-cdc",
         "unit-quicklook", "unit-quicklook-engine", "unit-quicklook-group", "unit-quicklook-regs",
         "unit-quicklook-sender"]

# The unit runners build with the first verilator on PATH. For this run that is a stand-in which
# adds --coverage-line and puts a launcher in front of each bench binary, so that every run
# writes its own coverage file and the runners stay as CI uses them.
SHIM = r'''#!/usr/bin/env python3
import os, sys
args = sys.argv[1:]
if "--binary" not in args:
    os.execv(REAL, [REAL] + args)
code = os.spawnv(os.P_WAIT, REAL, [REAL] + args + ["--coverage-line"])
if code != 0:
    sys.exit(code)

def value(*names):
    for index, arg in enumerate(args[:-1]):
        if arg in names:
            return args[index + 1]
    return None

folder = value("-Mdir", "--Mdir") or "obj_dir"
name = value("-o") or "V" + (value("--top-module", "--top") or "")
binary = os.path.join(folder, name)
if not os.path.isfile(binary):
    sys.exit("coverage shim: no binary at " + binary)
os.replace(binary, binary + ".real")
label = os.path.basename(os.path.abspath(folder)) + "_" + os.path.basename(name)
with open(binary, "w") as out:
    out.write("#!/bin/sh\nexec '%s.real' \"$@\" '+verilator+coverage+file+%s/%s_'$$'.dat'\n"
              % (os.path.abspath(binary), DATA, label))
os.chmod(binary, 0o755)
'''


def install_shim(folder, data):
    real = shutil.which("verilator")
    if real is None:
        raise RuntimeError("verilator not found")
    folder.mkdir(parents=True, exist_ok=True)
    shim = folder / "verilator"
    shim.write_text(SHIM.replace("REAL", repr(real)).replace("DATA", repr(str(data))))
    shim.chmod(shim.stat().st_mode | stat.S_IXUSR | stat.S_IXGRP | stat.S_IXOTH)


# LINE COUNTS
def line_counts(dat_files, info, rtl_dir):
    """Per file under rtl_dir, the highest count seen on each line, from verilator_coverage."""
    command = ["verilator_coverage", "--write-info", str(info)] + [str(p) for p in dat_files]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not info.is_file():
        raise RuntimeError(f"verilator_coverage failed: {result.stderr.strip()[:200]}")
    files = {}
    current = None
    for number, line in enumerate(info.read_text().splitlines(), 1):
        if line.startswith("SF:"):
            current = files.setdefault(os.path.normpath(os.path.join(ROOT, line[3:])), {})
        elif line.startswith("DA:"):
            fields = line[3:].split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise RuntimeError(f"{info} line {number} not understood: {line}")
            current[int(fields[0])] = max(current.get(int(fields[0]), 0), int(fields[1]))
        elif line.split(":")[0] not in ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH") \
                and line != "end_of_record":
            raise RuntimeError(f"{info} line {number} not understood: {line}")
    rtl = str(rtl_dir) + os.sep
    return {os.path.relpath(name, rtl_dir.parent): lines for name, lines in files.items() if name.startswith(rtl)}


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def report(counts, out):
    lines = []
    total_hit = total = 0
    for name in sorted(counts):
        hit = sum(1 for c in counts[name].values() if c > 0)
        missed = [n for n, c in counts[name].items() if c == 0]
        total_hit += hit
        total += len(counts[name])
        lines.append(f"{name}: {hit}/{len(counts[name])} lines"
                     + (f", not covered: {ranges(missed)}" if missed else ""))
    percent = 100.0 * total_hit / total if total else 0.0
    lines.append(f"line coverage of rtl/: {total_hit}/{total} ({percent:.1f} %)")
    out.write_text("\n".join(lines) + "\n")
    return percent, lines


# CAUSES OF UNCOVERED LINES
# A row names a line by its file, its stripped text and which occurrence of that text it is, so
# that edits elsewhere in the file leave it valid.
CAUSES = {
    "new_test": "covered by a test new to this run",
    "miss": "fault path that no test drives yet",
    "unreachable": "unreachable by design",
    "not_counted": "run, but never counted by Verilator",
}
CAUSE_FIELDS = ["file", "text", "occurrence", "cause", "reason"]


def read_causes(path):
    rows, problems = [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != CAUSE_FIELDS:
            return [], [f"{path}: header is {reader.fieldnames}, expected {CAUSE_FIELDS}"]
        for number, row in enumerate(reader, 2):
            where = f"{path.name} line {number}"
            if None in row or any(row[name] is None for name in CAUSE_FIELDS):
                problems.append(f"{where}: wrong number of fields")
            elif row["cause"] not in CAUSES:
                problems.append(f"{where}: unknown cause '{row['cause']}'")
            elif not row["occurrence"].isdigit() or int(row["occurrence"]) < 1:
                problems.append(f"{where}: occurrence '{row['occurrence']}' is not a positive number")
            elif not row["text"].strip() or not row["reason"].strip():
                problems.append(f"{where}: empty text or reason")
            else:
                rows.append(dict(row, occurrence=int(row["occurrence"]), where=where))
    return rows, problems


def line_keys(path):
    """Line number to (stripped text, occurrence) for one source file."""
    keys, seen = {}, {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        text = line.strip()
        seen[text] = seen.get(text, 0) + 1
        keys[number] = (text, seen[text])
    return keys


def check_causes(counts, rows, root):
    """Classified lines by cause, unclassified uncovered lines, and rows that disagree with the counts."""
    groups = {cause: [] for cause in CAUSES}
    unclassified, problems = [], []
    for name in sorted(counts):
        path = root / name
        if not path.is_file():
            problems.append(f"{name}: in the coverage data but not on disk")
            continue
        keys = line_keys(path)
        lookup = {key: number for number, key in keys.items()}
        claimed = {}
        for row in (r for r in rows if r["file"] == name):
            key = (row["text"].strip(), row["occurrence"])
            number = lookup.get(key)
            if key in claimed:
                problems.append(f"{row['where']}: same line as {claimed[key]['where']}")
            elif number is None:
                problems.append(f"{row['where']}: stale row, {name} has no occurrence {key[1]} of '{key[0]}'")
            elif number not in counts[name]:
                problems.append(f"{row['where']}: {name}:{number} is not a counted line")
            elif row["cause"] == "new_test" and counts[name][number] == 0:
                problems.append(f"{row['where']}: {name}:{number} is classed as covered by a new test "
                                "but is not covered")
            elif row["cause"] != "new_test" and counts[name][number] > 0:
                problems.append(f"{row['where']}: stale row, {name}:{number} is covered now")
            else:
                groups[row["cause"]].append((name, number, key[0], row["reason"]))
            claimed[key] = row
        for number in sorted(n for n, c in counts[name].items() if c == 0):
            if keys[number] not in claimed:
                unclassified.append((name, number) + keys[number])
                problems.append(f"{name}:{number}: uncovered and not classified: '{keys[number][0]}'")
    for row in rows:
        if row["file"] not in counts:
            problems.append(f"{row['where']}: stale row, {row['file']} is not in the coverage data")
    for entries in groups.values():
        entries.sort()
    return groups, unclassified, problems


def causes_text(groups):
    lines = []
    for cause, entries in groups.items():
        lines.append(f"{CAUSES[cause]} ({cause}): {len(entries)} lines")
        reasons = {}
        for name, number, text, why in entries:
            reasons.setdefault(why, []).append(f"    {name}:{number}: {text}")
        for why, found in reasons.items():
            lines += [f"  {why}"] + found
    return lines


# Unclassified lines as rows with the cause and reason left empty, to be filled in.
def write_draft(unclassified, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(CAUSE_FIELDS)
        for name, _, text, occurrence in unclassified:
            writer.writerow([name, text, occurrence, "", ""])


def main():
    parser = argparse.ArgumentParser(description="Line coverage of rtl/ over the CI testbenches")
    parser.add_argument("--build", type=Path, default=ROOT / "build/coverage")
    parser.add_argument("--min", type=float, default=None, help="fail below this percentage")
    parser.add_argument("--report-only", action="store_true", help="summarize the coverage files already there")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder whose files are counted")
    parser.add_argument("--causes", type=Path, help="classification of the uncovered lines (CSV)")
    parser.add_argument("--parallel", type=int, default=3, help="scenes and flash cases run at once")
    args = parser.parse_args()
    build_dir = args.build.resolve()
    data = build_dir / "data"
    failed = []

    if not args.report_only:
        # The shim moves each bench binary aside, so a bench build left from an earlier run would
        # put its launcher in place of the binary. Every run builds the benches afresh.
        shutil.rmtree(data, ignore_errors=True)
        shutil.rmtree(build_dir / "build", ignore_errors=True)
        data.mkdir(parents=True)
        install_shim(build_dir / "bin", data)
        env = dict(os.environ, PATH=f"{build_dir / 'bin'}{os.pathsep}{os.environ['PATH']}")

        # UNIT TESTBENCHES
        for target in UNITS:
            with open(build_dir / f"{target}.log", "w") as log:
                code = subprocess.run(["make", "-C", str(ROOT), target, f"BUILD={build_dir / 'build'}"],
                                      stdout=log, stderr=subprocess.STDOUT, env=env).returncode
            print(f"{'PASS' if code == 0 else 'FAIL'}  {target} with coverage")
            if code != 0:
                failed.append(target)

        # SHORT SCENES
        scenes = sorted(ROOT.glob("tests/cases/*_short.json"))
        folders = []
        for scene in scenes:
            folder = build_dir / "scenes" / scene.stem
            subprocess.run([sys.executable, "-m", "model.scenes", "expand", str(scene), str(folder)],
                           cwd=ROOT, check=True, capture_output=True)
            folders.append(folder)
        with open(build_dir / "scenes.log", "w") as log:
            code = subprocess.run([sys.executable, str(ROOT / "scripts/run_scene.py"), "--coverage",
                                   "--parallel", str(args.parallel), "--build", str(build_dir / "sim")]
                                  + [str(f) for f in folders],
                                  stdout=log, stderr=subprocess.STDOUT).returncode
        print(f"{'PASS' if code == 0 else 'FAIL'}  short scenes with coverage")
        if code != 0:
            failed.append("scenes")
        for folder in folders:
            dat = build_dir / "sim" / "runs" / folder.name / "coverage.dat"
            if dat.is_file():
                shutil.copy(dat, data / f"scene_{folder.name}.dat")

        # FLASH UPDATE
        # The boot records and the golden build's boot rules are reached only at top level, and
        # only an update into a full selection sector erases the other one.
        with open(build_dir / "flash.log", "w") as log:
            code = subprocess.run([sys.executable, str(ROOT / "scripts/flash_update.py"), "--cuts", "ci",
                                   "--extra-starts", "full", "--build", str(build_dir / "flash"),
                                   "--coverage", str(data), "--jobs", str(args.parallel)],
                                  stdout=log, stderr=subprocess.STDOUT).returncode
        print(f"{'PASS' if code == 0 else 'FAIL'}  flash update with coverage")
        if code != 0:
            failed.append("flash update")

    dat_files = sorted(data.glob("*.dat"))
    if not dat_files:
        print("FAIL  no coverage files")
        return 1
    try:
        counts = line_counts(dat_files, build_dir / "coverage.info", args.rtl.resolve())
    except RuntimeError as error:
        print(f"FAIL  {error}")
        return 1
    if not counts:
        print(f"FAIL  no file of {args.rtl} in the coverage data")
        return 1
    percent, lines = report(counts, build_dir / "report.txt")
    print("\n".join(lines))
    print(f"{len(dat_files)} coverage files, report in {build_dir / 'report.txt'}")

    problems = []
    if args.causes is not None:
        if args.causes.is_file():
            rows, problems = read_causes(args.causes)
            groups, unclassified, found = check_causes(counts, rows, args.rtl.resolve().parent)
            problems += found
            listing = causes_text(groups)
            with open(build_dir / "report.txt", "a") as out:
                out.write("\n".join(listing) + "\n")
            print("\n".join(listing))
            if unclassified:
                write_draft(unclassified, build_dir / "causes_draft.csv")
                print(f"{len(unclassified)} unclassified lines as rows in {build_dir / 'causes_draft.csv'}")
        else:
            problems.append(f"no causes file at {args.causes}")
    if failed:
        problems.append(f"runs that did not pass: {', '.join(failed)}")
    if args.min is not None and percent < args.min:
        problems.append(f"line coverage {percent:.1f} % is below {args.min:.0f} %")
    for problem in problems:
        print(f"FAIL  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
