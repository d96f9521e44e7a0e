#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
LIBRARY = os.path.join(ROOT, "rtl", "pkg", "cdc_lib.sv")
BENCH = os.path.join(ROOT, "tb", "unit", "cdc", "tb_cdc_fifo.sv")

CLOCKS = ["near", "fast_writer", "fast_reader", "random"]
SEEDS = [1, 2, 3]
PLUSARGS = ["+cycles=1000", "+rounds=4"]
TIMEOUT = 300                   # seconds per run

# LISTED MISSES
# Checks that fail on the RTL as it stands. A clean run must show each of
# them and nothing else; once one is gone it is taken off this list.
LISTED = {
}

# PLANTED FAULTS
# (name, original text in cdc_fifo, replacement); every one must be caught.
PLANTS = [
    ("full on the wrong Gray bits",
     "{~rd_gray_at_wr[PW-1:PW-2], rd_gray_at_wr[PW-3:0]}",
     "{~rd_gray_at_wr[PW-1], rd_gray_at_wr[PW-2:0]}"),
    ("one synchronizer stage on the write pointer",
     "cdc_bit u_sync (.clk(rd_clk), .rst(rd_rst_all), .d(wr_gray_out[k]), .q(wr_gray_at_rd[k]));",
     "always_ff @(posedge rd_clk or posedge rd_rst_all) if (rd_rst_all) wr_gray_at_rd[k] <= 1'b0; "
     "else wr_gray_at_rd[k] <= wr_gray_out[k];"),
    ("write stage writes on the take instead of a cycle after it",
     "      if (stage_take) mem[stage_addr] <= stage_data;", "      if (wr_take) mem[stage_addr] <= stage_data;"),
    ("read side blind to the write reset",
     "cdc_reset_join u_rd_join (.clk(rd_clk), .own_rst(rd_rst), .far_rst(wr_rst), .rst_out(rd_rst_all));",
     "cdc_reset_join u_rd_join (.clk(rd_clk), .own_rst(rd_rst), .far_rst(1'b0), .rst_out(rd_rst_all));"),
    ("write side blind to the read reset",
     "cdc_reset_join u_wr_join (.clk(wr_clk), .own_rst(wr_rst), .far_rst(rd_rst), .rst_out(wr_rst_all));",
     "cdc_reset_join u_wr_join (.clk(wr_clk), .own_rst(wr_rst), .far_rst(1'b0), .rst_out(wr_rst_all));"),
    ("read while empty moves the pointer",
     "end else if (rd_en && !rd_empty) begin", "end else if (rd_en) begin"),
    ("write while full is stored",
     "assign wr_take      = wr_en && !wr_full;", "assign wr_take      = wr_en;"),
]

OUTPUTS = [("wr_full", ""), ("wr_ready", ""), ("wr_level", "[DEPTH_LOG2:0]"),
           ("rd_data", "[W-1:0]"), ("rd_empty", ""), ("rd_ready", ""), ("rd_level", "[DEPTH_LOG2:0]")]


def planted_source(path):
    """Write every planted copy of cdc_fifo and a wrapper that picks one by +plant=N (0 is the original)."""
    text = open(LIBRARY).read()
    match = re.search(r"^module cdc_fifo #\(.*?^endmodule\n", text, re.M | re.S)
    if not match:
        raise RuntimeError("module cdc_fifo not found in the crossing library")
    module = match.group(0)
    copies = []
    for number, (name, original, replacement) in enumerate(PLANTS, 1):
        if module.count(original) != 1:
            raise RuntimeError(f"plant {number} ({name}): original text not found once")
        copy = module.replace(original, replacement).replace("module cdc_fifo #(", f"module cdc_fifo_plant{number} #(", 1)
        copies.append(copy)

    count = len(PLANTS) + 1
    lines = ["module cdc_fifo_planted #(parameter int W = 32, parameter int DEPTH_LOG2 = 4, parameter bit WRITE_STAGE = 1'b0) (",
             "  input logic wr_clk, wr_rst, wr_en, rd_clk, rd_rst, rd_en,",
             "  input logic [W-1:0] wr_data,",
             "  input int plant,"]
    lines.append(",\n".join(f"  output logic {width} {port}" for port, width in OUTPUTS))
    lines.append(");")
    for port, width in OUTPUTS:
        lines.append(f"  logic {width} {port}_of [{count}];")
    for number in range(count):
        module_name = "cdc_fifo" if number == 0 else f"cdc_fifo_plant{number}"
        ports = ", ".join([f".{name}({name})" for name in ["wr_clk", "wr_rst", "wr_en", "wr_data",
                                                             "rd_clk", "rd_rst", "rd_en"]] +
                          [f".{port}({port}_of[{number}])" for port, _ in OUTPUTS])
        lines.append(f"  {module_name} #(.W(W), .DEPTH_LOG2(DEPTH_LOG2), .WRITE_STAGE(WRITE_STAGE)) u_{number} ({ports});")
    for port, _ in OUTPUTS:
        lines.append(f"  assign {port} = {port}_of[plant];")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("".join(copies) + "\n" + "\n".join(lines) + "\n")


def build(out, sources, defines=()):
    os.makedirs(out, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", "3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_cdc_fifo",
               "-Mdir", out, "-o", "tb_cdc_fifo"] + [f"-D{name}" for name in defines] + sources
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        if subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT) != 0:
            raise RuntimeError(f"build failed, see {log}")
    return os.path.join(out, "tb_cdc_fifo")


def run(binary, log, plusargs):
    """Return the verdict and the failed checks with their counts, summed over the three sizes."""
    try:
        result = subprocess.run([binary] + plusargs, capture_output=True, text=True, timeout=TIMEOUT)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = error.stdout or b""
        text = (output.decode(errors="replace") if isinstance(output, bytes) else output) + "\ntime-out\n"
        result = None
    with open(log, "w") as handle:
        handle.write(text)
    checks = {}
    for check, count in re.findall(r"^TALLY \S+ (.+): (\d+)$", text, re.M):
        checks[check] = checks.get(check, 0) + int(count)
    if result is None:
        return "time-out", checks
    if result.returncode != 0 or not re.search(r"^tb_cdc_fifo (PASSED|FAILED)", text, re.M):
        return "crash", checks
    if "tb_cdc_fifo PASSED" in text and checks:
        return "crash", checks
    if "tb_cdc_fifo FAILED" in text and not checks:
        return "crash", checks
    return ("pass" if not checks else "fail"), checks


def describe(checks):
    return ", ".join(f"{check} x{count}" for check, count in sorted(checks.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Unit testbench of cdc_fifo with its planted faults")
    parser.add_argument("--build", default="build/unit/cdc")
    parser.add_argument("--seeds", type=int, nargs="*", default=SEEDS)
    args = parser.parse_args()
    out = os.path.abspath(args.build)
    os.makedirs(out, exist_ok=True)

    clean = build(os.path.join(out, "clean"), [LIBRARY, BENCH])
    planted_file = os.path.join(out, "cdc_planted.sv")
    planted_source(planted_file)
    planted = build(os.path.join(out, "planted"), [LIBRARY, planted_file, BENCH], ["PLANTED"])

    jobs = []
    for clocks in CLOCKS:
        for seed in args.seeds:
            jobs.append(("clean", None, clocks, seed, clean))
    for number in range(len(PLANTS) + 1):
        for clocks in CLOCKS:
            jobs.append(("plant", number, clocks, 1, planted))

    def execute(job):
        kind, number, clocks, seed, binary = job
        tag = f"{kind}{'' if number is None else number}_{clocks}_{seed}"
        plusargs = [f"+seed={seed}", f"+clocks={clocks}"] + PLUSARGS
        if number is not None:
            plusargs.append(f"+plant={number}")
        return job, run(binary, os.path.join(out, tag + ".log"), plusargs)

    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(execute, jobs))

    bad = 0
    print("CLEAN RUNS")
    for (kind, number, clocks, seed, _), (verdict, checks) in results:
        if kind != "clean" and number != 0:
            continue
        name = f"{clocks} seed {seed}" if kind == "clean" else f"{clocks} seed {seed}, plant build with no plant"
        unlisted = {check: count for check, count in checks.items() if check not in LISTED}
        missing = [check for check in LISTED if check not in checks]
        if verdict in ("crash", "time-out") or unlisted or missing:
            bad += 1
            state = f"FAIL ({verdict}; failed {describe(unlisted)}; listed but not seen: {', '.join(missing) or 'none'})"
        else:
            state = f"pass with listed miss ({describe(checks)})"
        print(f"  {name:50s} {state}")

    print("PLANTED FAULTS")
    for number, (name, _, _) in enumerate(PLANTS, 1):
        hits, runs, seen = 0, 0, {}
        for (kind, plant, clocks, seed, _), (verdict, checks) in results:
            if kind != "plant" or plant != number:
                continue
            unlisted = {check: count for check, count in checks.items() if check not in LISTED}
            runs += 1
            hits += verdict == "fail" and bool(unlisted)
            for check, count in unlisted.items():
                seen[check] = seen.get(check, 0) + count
        bad += hits != runs
        print(f"  {number} {name}: {'caught' if hits == runs else 'NOT CAUGHT'} in {hits} of {runs} runs")
        print(f"      {describe(seen)}")

    print("LISTED MISSES")
    for check, reason in LISTED.items():
        print(f"  {check}: {reason}")
    runs = sum(1 for job, _ in results if job[0] == "clean")
    print(f"{runs} clean runs and {len(PLANTS)} planted faults: "
          + ("all as expected" if bad == 0 else f"{bad} not as expected"))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
