import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SUMMARY = re.compile(r"^(\w+): (\d+) passed, (\d+) failed$")
FAILED = re.compile(r"^FAILED (\w+) (\w+) (\d+)$")

SAR_PKG = os.path.join(ROOT, "rtl", "pkg", "sar_pkg.sv")
CDC_LIB = os.path.join(ROOT, "rtl", "pkg", "cdc_lib.sv")
MULT18 = os.path.join(ROOT, "rtl", "dsp", "mult18_reg.sv")
ETH_CRC = os.path.join(ROOT, "rtl", "eth", "eth_crc_byte.sv")


# LOGS
def run(command, log, timeout):
    """Return code of a command run from the top of the tree, or None when it timed out or could not start."""
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            f.write("\ntimed out after {} s\n".format(timeout))
            return None
        except OSError as error:
            f.write("\ncannot run {}: {}\n".format(command[0], error))
            return None
    return result.returncode


def outcome(log):
    """Check summaries and the failing (check, case) pairs of one simulation log."""
    summaries = {}
    failing = {}
    with open(log) as f:
        for line in f:
            line = line.strip()
            match = SUMMARY.match(line)
            if match:
                summaries[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            match = FAILED.match(line)
            if match:
                failing[(match.group(1), match.group(2))] = int(match.group(3))
    return summaries, failing


def complete(summaries, top, checks):
    """The total line is there and every check made at least one comparison."""
    return top in summaries and all(sum(summaries.get(check, (0, 0))) > 0 for check in checks)


def verdict(code, summaries, failing, top, checks):
    """Failing (check, case) pairs, or None when the run gave no complete summary."""
    if code is None or not complete(summaries, top, checks):
        return None
    if sum(summaries[c][1] for c in checks) != len(failing):
        return None
    return set(failing)


def totals(summaries, top):
    total = summaries.get(top)
    return "{} passed, {} failed".format(*total) if total else "no summary"


def describe(failing, shown=None):
    """Failing pairs as text, each with its count when given a dict of counts."""
    if isinstance(failing, dict):
        items = ["{} {} x{}".format(check, case, count) for (check, case), count in sorted(failing.items())]
    else:
        items = ["{} {}".format(check, case) for check, case in sorted(failing)]
    if shown is not None and len(items) > shown:
        return ", ".join(items[:shown]) + " and {} more".format(len(items) - shown)
    return ", ".join(items) or "none"


# SOURCES
def quicklook_sources(rtl_dir=None, cells=(MULT18,), top=None, unit=None):
    """Packages, the quick-look files and the shared cells, then unit in place of the folder's own top."""
    rtl_dir = rtl_dir or os.path.join(ROOT, "rtl", "quicklook")
    package = os.path.join(rtl_dir, "ql_pkg.sv")
    skip = {package, os.path.join(rtl_dir, top + ".sv")} if unit else {package}
    rest = sorted(f for f in glob.glob(os.path.join(rtl_dir, "*.sv")) if f not in skip)
    return [SAR_PKG, CDC_LIB, package] + rest + list(cells) + ([unit] if unit else [])


# BENCH
class Bench:
    """Verdicts of one bench run, and the lint, build and RTL fault steps shared by the quick-look benches."""

    def __init__(self, folder, top, build, listed=None, warnings=()):
        self.folder = folder
        self.top = top
        self.build = os.path.abspath(build)
        self.listed = {} if listed is None else listed
        self.warnings = list(warnings)
        self.began = time.time()
        self.results = []
        os.makedirs(self.build, exist_ok=True)

    def record(self, name, ok, detail):
        self.results.append(ok)
        print("{:6s} {:34s} {}".format("PASS" if ok else "FAIL", name, detail), flush=True)

    def finish(self, timed=True):
        passed = sum(self.results)
        failed = len(self.results) - passed
        line = "{} passed, {} failed".format(passed, failed)
        print(line + (" in {:.0f} s".format(time.time() - self.began) if timed else ""))
        return 0 if failed == 0 and passed > 0 else 1

    def list_misses(self, by_check=False):
        print("LISTED MISSES")
        groups = {}
        for (check, case), reason in sorted(self.listed.items()):
            prefix, name = (check + " in ", case) if by_check else ("", "{} {}".format(check, case))
            groups.setdefault((prefix, reason), []).append(name)
        for (prefix, reason), names in groups.items():
            print("  {}{}: {}".format(prefix, ", ".join(names), reason))
        if not self.listed:
            print("  none")

    # SOURCES
    def unit_present(self, rtl):
        if os.path.exists(rtl):
            return True
        self.record(self.top + " source", False, rtl + " is missing")
        return False

    def sources_present(self, files, unit=None):
        missing = [f for f in files if not os.path.exists(f)]
        if not missing and unit and unit not in {os.path.basename(f) for f in files}:
            missing = [unit]
        if missing:
            self.record("sources", False, "missing " + ", ".join(missing))
        return not missing

    # LINT AND BUILD
    def lint(self, files):
        log = os.path.join(self.build, "lint.log")
        code = run(["verilator", "--lint-only", "-Wall", os.path.join(ROOT, "rtl", "lint.vlt")] + files +
                   ["--top-module", self.top], log, 300)
        self.record("lint " + self.top, code == 0, log)

    def compile(self, folder, files):
        """The testbench binary built in folder, or None, and the build log."""
        bench = "tb_" + self.top
        log = os.path.join(folder, "build.log")
        command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style"]
        command += self.warnings + ["--top-module", bench, "-Mdir", os.path.join(folder, "obj"), "-o", bench]
        code = run(command + files + [os.path.join(self.folder, bench + ".sv")], log, 1200)
        binary = os.path.join(folder, "obj", bench)
        return (binary if code == 0 and os.path.exists(binary) else None), log

    def build_binary(self, files):
        binary, log = self.compile(self.build, files)
        self.record("build tb_" + self.top, binary is not None, log)
        return binary

    def generate(self, script, folder, options, timeout=300):
        log = folder + ".gen.log"
        code = run([sys.executable, os.path.join(self.folder, script), folder] + options, log, timeout)
        return code == 0, log

    # RTL FAULTS
    def mutants(self, mutants, files, judge, named=True):
        """Build each (source, original text, faulty text) in a folder of its own and record what judge returns.

        judge(number, binary, folder) runs the mutant's simulation and gives (ok, detail).
        """
        for number, (source, original, faulty) in enumerate(mutants):
            name = os.path.basename(source)
            label = "mutant {}".format(number) + (" in " + name if named else "")
            text = ""
            if source in files and os.path.exists(source):
                with open(source) as f:
                    text = f.read()
            if text.count(original) != 1:
                self.record(label, False, "original text not found once: " + original)
                continue
            folder = os.path.join(self.build, "mutant_{}".format(number))
            os.makedirs(folder, exist_ok=True)
            changed = os.path.join(folder, name)
            with open(changed, "w") as f:
                f.write(text.replace(original, faulty))
            binary, log = self.compile(folder, [changed if f == source else f for f in files])
            if binary is None:
                self.record(label, False, "build failed, " + log)
                continue
            self.record(label, *judge(number, binary, folder))

    # VERDICTS
    def clean_counts(self, label, code, log, summaries, failing, whole):
        """Clean run judged on failure counts: exactly the listed misses fail, and whole says every check compared."""
        unlisted = self.unlisted(failing)
        fixed = [key for key in self.listed if key not in failing]
        ok = code is not None and whole and not unlisted and not fixed and (code == 0) == (not failing)
        passing = ", ".join("{} {}".format(*key) for key in fixed) or "none"
        detail = "{} ({}; unlisted failures: {}; listed but passing: {})".format(
            log, totals(summaries, self.top), describe(unlisted), passing)
        if self.top in summaries and not whole:
            detail += "; a check made no comparison"
        self.record(label, ok, detail)

    def clean_pairs(self, label, code, log, failing, summaries, listed=None, shown=None):
        """Clean run judged on a verdict: exactly the listed misses fail. Returns the listed misses that failed."""
        listed = set(self.listed) if listed is None else listed
        detail = "{} ({})".format(log, totals(summaries, self.top))
        if failing is None:
            self.record(label, False, detail + ", incomplete summary")
            return set()
        unlisted = failing - listed
        fixed = listed - failing
        self.record(label, not unlisted and not fixed and (code == 0) == (not failing),
                    detail + ", unlisted: {}; listed but passing: {}".format(describe(unlisted, shown),
                                                                                describe(fixed, shown)))
        return failing & listed

    def plant_counts(self, label, check, code, log, summaries, failing):
        """A planted fault must fail its own check on a case that is not a listed miss."""
        caught = [key for key in failing if key[0] == check and key not in self.listed]
        self.record(label, code not in (0, None) and self.top in summaries and bool(caught),
                    "{} (failing: {})".format(log, describe(self.unlisted(failing))))

    def unlisted(self, failing):
        return {key: count for key, count in failing.items() if key not in self.listed}
