#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.join(ROOT, "tb", "unit", "ctrl")

CTRL_RTL = ["sequence_keeper.sv", "config_copy.sv", "shadow_load.sv", "status_crossing.sv",
            "reg_hub.sv", "control.sv"]

BENCHES = {
    "tb_control": (["pkg/sar_pkg.sv", "pkg/cdc_lib.sv"] + [f"ctrl/{name}" for name in CTRL_RTL],
                   ["tb/unit/ctrl/tb_control.sv"]),
    "tb_clock_reset": (["pkg/cdc_lib.sv", "ctrl/clock_reset.sv"],
                       ["tb/models/tb_pkg.sv", "tb/prims/ecp5_cells.sv", "tb/unit/ctrl/tb_clock_reset.sv"]),
}

# The bench expects the PLLs to lock within about 2 us.
PLUSARGS = {"tb_control": [], "tb_clock_reset": ["+pll_lock_us=2"]}

# OBSERVATION FAULTS
# Each corrupts what one group of checks sees; the bench must fail.
FAULTS = [
    ("tb_control", name) for name in
    ["decode", "masters", "units", "store", "pages", "commit", "cond", "reload", "sequence",
     "pstat", "copy", "first", "commit_shadow", "reload_shadow", "copy_shadow",
     "cond_monitor", "ack_monitor", "guard", "access_time", "collision", "pause", "stage_hold",
     "word_spacing", "whole_set"]
] + [
    ("tb_clock_reset", name) for name in
    ["every domain held at power-up", "ref_phase_clk in phase with the reference",
     "reference loss holds every sample domain", "proc lock loss holds the processing domain alone",
     "an Ethernet reset holds every domain", "proc_rst released on a proc_clk edge"]
]

# RTL MUTATIONS
# (bench, file under rtl/, original text, replacement, what should catch it)
MUTANTS = [
    ("tb_control", "ctrl/reg_hub.sv",
     "assign pick = (eth_req.req && aux_req.req) ? !last_master : aux_req.req;",
     "assign pick = !eth_req.req;", "round robin"),
    ("tb_control", "ctrl/reg_hub.sv",
     "assign page_busy = (page_q == cur_page) || page_in_use[page_q] || commit_pending;",
     "assign page_busy = (page_q == cur_page) || commit_pending;", "page in use"),
    ("tb_control", "ctrl/reg_hub.sv",
     "if (commit_pending || page_in_use[!cur_page]) done_status <= RB_BUSY;",
     "if (page_in_use[!cur_page]) done_status <= RB_BUSY;", "commit while pending"),
    ("tb_control", "ctrl/reg_hub.sv",
     "end else if (!global_writable_q) begin", "end else if (1'b0) begin", "read-only writes"),
    ("tb_control", "ctrl/reg_hub.sv",
     "aligned_q    <= acc_addr[1:0] == 2'b00;", "aligned_q    <= 1'b1;", "unaligned address"),
    ("tb_control", "ctrl/reg_hub.sv",
     "store_mask  = (acc_addr[4:2] == 3'd0) ? 32'h3FFF_3FFF : 32'hFFFF_FFFF;",
     "store_mask  = 32'hFFFF_FFFF;", "field masks"),
    ("tb_control", "ctrl/reg_hub.sv",
     "assign aux_rsp = {finish && master,", "assign aux_rsp = {finish,", "ack to one master"),
    ("tb_control", "ctrl/reg_hub.sv",
     "localparam int SNAP_READ_CYCLES = 5;", "localparam int SNAP_READ_CYCLES = 4;", "snapshot read latency"),
    ("tb_control", "ctrl/reg_hub.sv",
     "latency_ok_q      <= acc_wdata <= 32'(ADC_LATENCY_MAX);",
     "latency_ok_q      <= 1'b1;", "ADC_LATENCY range"),
    ("tb_control", "ctrl/reg_hub.sv",
     "end else if (!unit_req[k].req && !served && hub_req[k].req) begin",
     "end else if (!unit_req[k].req && hub_req[k].req) begin", "slave request issued once"),
    ("tb_control", "ctrl/config_copy.sv",
     "localparam int CONFIRM_GUARD = 16;", "localparam int CONFIRM_GUARD = 1;", "commit guard"),
    ("tb_control", "ctrl/config_copy.sv",
     "end else if (job == J_RELOAD && segment != 2'd2) begin",
     "end else if (job == J_RELOAD && segment != 2'd1) begin", "reload of the conditioning set"),
    ("tb_control", "ctrl/config_copy.sv",
     "      else if (commit_pending) cur_page <= commit_target;", "", "commit cut by a reset"),
    ("tb_control", "ctrl/config_copy.sv",
     "      if (commit_request)      cur_page <= !cur_page;", "      if (1'b0)      cur_page <= !cur_page;",
     "commit on the cycle a reset cuts the copy"),
    ("tb_control", "ctrl/config_copy.sv",
     "fifo_room <= level < 5'd9;", "fifo_room <= 1'b1;", "crossing room"),
    ("tb_control", "ctrl/config_copy.sv",
     "(state != S_IDLE && job == J_RELOAD && !(state == S_COPY && segment == 2'd0));",
     "1'b0;", "conditioning writes held during a reload"),
    ("tb_control", "ctrl/shadow_load.sv",
     "cond_apply  <= word_valid && kind == K_APPLY;", "cond_apply  <= word_valid && kind == K_COND;",
     "apply pulse only on an apply word"),
    ("tb_control", "ctrl/shadow_load.sv",
     "assign fifo_rd_en = !fifo_rd_empty && hold == 3'd0 && !apply_seen;",
     "assign fifo_rd_en = !fifo_rd_empty;",
     "words held after an apply"),
    ("tb_control", "ctrl/shadow_load.sv",
     "else if (apply_seen) hold <= 3'd7;", "else if (apply_seen) hold <= 3'd5;",
     "hold after an apply covers the bank's tap 0"),
    ("tb_control", "ctrl/shadow_load.sv",
     "if (page_we[g][2]) page_cfg[g].line_span    <= data[ELAPSED_W-1:0];",
     "if (page_we[g][1]) page_cfg[g].line_span    <= data[ELAPSED_W-1:0];", "page word map"),
    ("tb_control", "ctrl/shadow_load.sv",
     "sched_page  <= kind == K_PAGE1;", "sched_page  <= kind == K_PAGE0;", "page of a schedule word"),
    ("tb_control", "ctrl/status_crossing.sv",
     "assign ready_now = (settle == 5'(SETTLE_CYCLES)) && !proc_rst_at_eth;", "assign ready_now = 1'b1;",
     "NOT_READY in reset"),
    ("tb_control", "ctrl/status_crossing.sv",
     "end else if (waiting && answer_out_valid && answer_out[33:32] == tag) begin",
     "end else if (waiting && answer_out_valid) begin",
     "answer tag (expected to survive: the tag never decides, see the tag proof)"),
    ("tb_control", "ctrl/sequence_keeper.sv",
     "localparam int GUARD_CYCLES = 128;", "localparam int GUARD_CYCLES = 4;", "token guard"),
    ("tb_control", "ctrl/sequence_keeper.sv",
     "token_next_seq <= trig_count + 1'b1;", "token_next_seq <= trig_count;", "token sequence number"),
    ("tb_control", "ctrl/sequence_keeper.sv",
     "if (rec_idle && trig_edge) begin", "if (trig_edge) begin", "recorder idle"),
    ("tb_control", "ctrl/sequence_keeper.sv",
     "end else if (rec_idle) begin", "end else if (1'b1) begin", "recorder idle when the token leaves"),
    ("tb_control", "ctrl/sequence_keeper.sv",
     "else if (ref_lost)                 ref_lost_since <= 1'b1;",
     "else if (1'b0)                     ref_lost_since <= 1'b1;", "reference-loss reason"),
    ("tb_clock_reset", "ctrl/clock_reset.sv",
     "localparam int REF_TIMEOUT = 250;", "localparam int REF_TIMEOUT = 125;", "reference timeout"),
    ("tb_clock_reset", "ctrl/clock_reset.sv",
     "hold_cond[ADC+c] <= !ref_present || adc_reset_hold[c];",
     "hold_cond[ADC+c] <= adc_reset_hold[c];", "ADC held on reference loss"),
    ("tb_clock_reset", "ctrl/clock_reset.sv",
     "localparam int SETTLE_W = 8;", "localparam int SETTLE_W = 4;", "release settle time"),
    ("tb_clock_reset", "ctrl/clock_reset.sv",
     ".rst_in(hold[PROC] || !proc_pll_lock)", ".rst_in(hold[PROC])", "raw lock into proc_rst"),
    ("tb_clock_reset", "ctrl/clock_reset.sv",
     "|| proc_reset_hold || hold[REC];", "|| proc_reset_hold;", "processing reset with the recorder"),
    ("tb_clock_reset", "ctrl/clock_reset.sv",
     "hold_cond[REC]  <= !rec_locked || !ref_present || rec_reset_hold;",
     "hold_cond[REC]  <= !rec_locked || rec_reset_hold;",
     "recorder held on reference loss (expected to survive: the PLL model drops lock first)"),
]


# TAG PROOF
# SBY tasks of formal/status_tag.sby and the result each must give. The long ones run with
# --long-proofs.
PROOFS = [
    ("prove", "PASS", "Ethernet reset holds the processing side, any clocks: the tag never decides"),
    ("reach", "PASS", "an answer reaches the waiting Ethernet side"),
    ("planted_stall", "FAIL", "Ethernet reset alone, processing clock stopped: a stale answer meets a read"),
]
LONG_PROOFS = [
    ("eth_reset_alone", "PASS", "Ethernet reset alone, clocks within a factor of two: the tag never decides"),
    ("planted_slow", "FAIL", "Ethernet reset alone, processing clock up to eight times slower"),
]


def prove(task, build_dir, timeout):
    """One SBY task; the result is PASS, FAIL or what went wrong."""
    if shutil.which("sby") is None:
        return "sby not found"
    out = os.path.join(os.path.abspath(build_dir), "formal", task)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    log = out + ".log"
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        try:
            subprocess.call(["sby", "-f", "status_tag.sby", "-d", out, task], cwd=os.path.join(HERE, "formal"),
                            stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timeout"
    match = re.search(r"DONE \((\w+), rc=\d+\)", open(log).read())
    return match.group(1) if match else "no result"


def build(bench, rtl_root, out):
    rtl, tb = BENCHES[bench]
    sources = [os.path.join(rtl_root, path) for path in rtl] + [os.path.join(ROOT, path) for path in tb]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench,
               "-Mdir", out, f"-I{HERE}"] + sources
    log = os.path.join(out + ".build.log")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if result != 0:
        raise RuntimeError(f"{bench}: build failed, see {log}")
    return os.path.join(out, "V" + bench)


def run(binary, log, plusargs=()):
    with open(log, "w") as handle:
        try:
            result = subprocess.call([binary] + list(plusargs), stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=1200)
        except subprocess.TimeoutExpired:
            return "timeout", 0
    text = open(log).read()
    failures = len(re.findall(r"^FAIL ", text, re.M))
    if result == 0 and "PASSED" in text and failures == 0:
        return "pass", 0
    if failures > 0:
        return "fail", failures
    return "crash", 0


def main():
    parser = argparse.ArgumentParser(description="Unit testbenches of rtl/ctrl")
    parser.add_argument("--build", default=os.environ.get("CTRL_BUILD", "/var/cache/sweepsar/ctrl/tb"))
    parser.add_argument("--faults", action="store_true", help="also run every observation fault")
    parser.add_argument("--mutants", action="store_true", help="also run every RTL mutation")
    parser.add_argument("--long-proofs", action="store_true", help="also run the long tag proofs")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    rows = []
    bad = 0

    # The proofs run beside the benches, one task at a time.
    proofs = PROOFS + (LONG_PROOFS if args.long_proofs else [])
    proof_results = {}
    long_tasks = [task for task, _, _ in LONG_PROOFS]

    def run_proofs():
        for task, _, _ in proofs:
            proof_results[task] = prove(task, args.build, 3600 if task in long_tasks else 900)

    prover = threading.Thread(target=run_proofs)
    prover.start()

    # CLEAN RUNS
    binaries = {}
    for bench in BENCHES:
        binaries[bench] = build(bench, os.path.join(ROOT, "rtl"), os.path.join(args.build, bench))
        outcome, failures = run(binaries[bench], os.path.join(args.build, f"{bench}.log"), PLUSARGS[bench])
        rows.append((bench, "clean", "pass", outcome))
        bad += outcome != "pass"

    # OBSERVATION FAULTS
    if args.faults:
        for bench, name in FAULTS:
            tag = re.sub(r"\W+", "_", name)
            outcome, failures = run(binaries[bench], os.path.join(args.build, f"{bench}.fault.{tag}.log"),
                                    PLUSARGS[bench] + [f"+fault={name}"])
            rows.append((bench, f"fault {name}", "fail", f"{outcome} ({failures} checks)"))
            bad += outcome != "fail"

    # RTL MUTATIONS
    if args.mutants:
        for number, (bench, path, original, replacement, what) in enumerate(MUTANTS):
            folder = os.path.join(args.build, f"mutant{number:02d}")
            shutil.rmtree(folder, ignore_errors=True)
            shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
            target = os.path.join(folder, "rtl", path)
            text = open(target).read()
            if text.count(original) != 1:
                rows.append((bench, f"mutant {number:02d} {what}", "fail", "original text not found once"))
                bad += 1
                continue
            open(target, "w").write(text.replace(original, replacement))
            binary = build(bench, os.path.join(folder, "rtl"), os.path.join(folder, bench))
            outcome, failures = run(binary, os.path.join(folder, f"{bench}.log"), PLUSARGS[bench])
            survives = "expected to survive" in what
            expected = "pass" if survives else "fail"
            rows.append((bench, f"mutant {number:02d} {what}", expected, f"{outcome} ({failures} checks)"))
            bad += not outcome.startswith(expected)

    # TAG PROOF
    prover.join()
    for task, expected, what in proofs:
        got = proof_results.get(task, "not run")
        rows.append(("status_tag", f"proof {task}: {what}", expected, got))
        bad += got != expected

    width = max(len(row[1]) for row in rows)
    for bench, case, expected, outcome in rows:
        print(f"{bench:15s} {case:{width}s} expected {expected:5s} got {outcome}")
    print("all as expected" if bad == 0 else f"{bad} runs not as expected")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
