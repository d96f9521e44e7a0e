import csv
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
import zlib

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import line_coverage  # noqa: E402
import pinplan  # noqa: E402
import run_scene  # noqa: E402

DB = os.environ.get("TRELLIS_DB", pinplan.DEFAULT_DB)


def yosys_datdir():
    assert shutil.which("yosys-config"), "yosys-config is not installed"
    return subprocess.check_output(["yosys-config", "--datdir"], text=True).strip()


CELLS_BB = os.path.join(yosys_datdir(), "ecp5", "cells_bb.v") if shutil.which("yosys-config") else "cells_bb.v"


@pytest.fixture(scope="module")
def pins():
    return pinplan.load_db(DB)


def replace(plan, port, **changes):
    out = []
    for entry in plan:
        if entry[0] == port:
            name, pin, bank, attrs, need = entry
            entry = (name, changes.get("pin", pin), changes.get("bank", bank),
                     changes.get("attrs", attrs), changes.get("need", need))
        out.append(entry)
    return out


def test_plan_is_clean(pins):
    assert pinplan.check(pinplan.build_plan(), pins) == []


def test_lvds_output_on_cd_pair_fails(pins):
    plan = replace(pinplan.build_plan(), "rec_clk", pin="AD3")
    assert any("A/B pair" in e for e in pinplan.check(plan, pins))


def test_wrong_bank_fails(pins):
    plan = replace(pinplan.build_plan(), "adc_lane[3]", pin="R6")
    errors = pinplan.check(plan, pins)
    assert any("bank" in e for e in errors)


def test_duplicate_pin_fails(pins):
    plan = replace(pinplan.build_plan(), "adc_lane[1]", pin="R27")
    assert any("already used" in e for e in pinplan.check(plan, pins))


def test_clock_off_pclk_fails(pins):
    plan = replace(pinplan.build_plan(), "adc_dco[1]", pin="R29")
    assert any("PCLKT3_1" in e for e in pinplan.check(plan, pins))


def test_committed_lpf_matches_plan(tmp_path):
    out = tmp_path / "plan.lpf"
    subprocess.check_call([sys.executable, os.path.join(ROOT, "scripts", "pinplan.py"), "--out", str(out)])
    assert out.read_text() == open(os.path.join(ROOT, "constraints", "sweepsar.lpf")).read()


def test_adc_chip_over_two_banks_fails(pins):
    plan = replace(pinplan.build_plan(), "adc_lane[3]", pin="B32", bank=2)
    errors = pinplan.check(plan, pins)
    assert errors == ["ADC A: ports spread over banks [2, 3], must share one bank"]


def test_bit_clock_off_bank_pclk_fails(pins):
    plan = replace(pinplan.build_plan(), "adc_dco[1]", pin="AB28", need=None)
    errors = pinplan.check(plan, pins)
    assert len(errors) == 1 and "needs a PCLKT pin of bank 3" in errors[0]


def test_rgmii_receive_over_two_banks_fails(pins):
    plan = replace(pinplan.build_plan(), "eth_rxd[2]", pin="A22", bank=1)
    errors = pinplan.check(plan, pins)
    assert errors == ["RGMII receive: ports spread over banks [0, 1], must share one bank"]


def test_rgmii_receive_clock_off_pclk_fails(pins):
    plan = replace(pinplan.build_plan(), "eth_rxc", pin="B14", need=None)
    errors = pinplan.check(plan, pins)
    assert len(errors) == 1 and "needs a PCLKT pin of bank 0" in errors[0]


def test_complement_pad_in_use_fails(pins):
    plan = replace(pinplan.build_plan(), "prf_trigger", pin="AB4", attrs="IO_TYPE=LVCMOS25")
    errors = pinplan.check(plan, pins)
    assert errors == ["rec_lane[0]: complement pad AB4 of AB3 is used by prf_trigger"]


def run_pinplan(*args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pinplan.py"), *args],
                          cwd=ROOT, capture_output=True, text=True)


def test_committed_pin_table_matches_lpf():
    result = run_pinplan("--check-table", "doc/pin_plan.rst")
    assert result.returncode == 0, result.stderr


def test_stale_pin_table_fails(tmp_path):
    stale = tmp_path / "pin_plan.rst"
    stale.write_text(open(os.path.join(ROOT, "doc", "pin_plan.rst")).read().replace("R26", "R27", 1))
    result = run_pinplan("--check-table", str(stale))
    assert result.returncode == 1 and "differs from" in result.stderr


def test_missing_pin_table_fails(tmp_path):
    result = run_pinplan("--check-table", str(tmp_path / "none.rst"))
    assert result.returncode == 1 and "does not exist" in result.stderr


def test_unparsed_lpf_line_fails(tmp_path):
    lpf = tmp_path / "bad.lpf"
    lpf.write_text(open(os.path.join(ROOT, "constraints", "sweepsar.lpf")).read() + "LOCATE PORT rec_clk;\n")
    result = run_pinplan("--lpf", str(lpf), "--table", str(tmp_path / "table.rst"))
    assert result.returncode != 0 and "unparsed line" in result.stderr


def test_pin_table_lists_every_port(tmp_path):
    table = tmp_path / "table.rst"
    assert run_pinplan("--table", str(table)).returncode == 0
    listed = [line for line in table.read_text().splitlines() if line.startswith("   * - ``")]
    assert len(listed) == len(pinplan.build_plan())


PACK_LOG = """Info: Promoted 'eclk[0]' to bank 3 ECLK0.
Info: Promoted 'eclk[1]' to bank 3 ECLK1.
Info: Promoted 'eclk[2]' to bank 6 ECLK0.
Info: Promoted 'rec_eclk' to bank 6 ECLK1.
Info: 	             CLKDIVF:       4/      4   100%
Info: Program finished normally.
"""


def run_check_eclk(tmp_path, text):
    log = tmp_path / "pack.log"
    log.write_text(text)
    return subprocess.call([sys.executable, os.path.join(ROOT, "scripts", "check_eclk.py"), str(log)])


def test_eclk_plan_passes(tmp_path):
    assert run_check_eclk(tmp_path, PACK_LOG) == 0


def test_eclk_collision_fails(tmp_path):
    assert run_check_eclk(tmp_path, PACK_LOG.replace("bank 3 ECLK1", "bank 3 ECLK0")) != 0


def test_eclk_unfinished_pack_fails(tmp_path):
    assert run_check_eclk(tmp_path, PACK_LOG.replace("Program finished normally", "ERROR")) != 0


def test_eclk_either_order_in_a_bank_passes(tmp_path):
    swapped = PACK_LOG.replace("bank 6 ECLK0", "bank 6 ECLKx").replace("bank 6 ECLK1", "bank 6 ECLK0")
    assert run_check_eclk(tmp_path, swapped.replace("bank 6 ECLKx", "bank 6 ECLK1")) == 0


def test_eclk_wrong_bank_fails(tmp_path):
    assert run_check_eclk(tmp_path, PACK_LOG.replace("'eclk[1]' to bank 3", "'eclk[1]' to bank 2")) != 0


# FULL DESIGN
# Edge clock (bank, index) of each user in the routed run, and the divider each CLKDIVF sits on
FULL_NETS = {
    "adc_a": "u_frontend.g_chip[0].u_capture",
    "adc_b": "u_frontend.g_chip[1].u_capture",
    "adc_c": "u_frontend.g_chip[2].u_capture",
    "rec": "u_rec",
}
FULL_PLAN = {"adc_a": ("3", "0"), "adc_b": ("3", "1"), "adc_c": ("6", "1"), "rec": ("6", "0")}


def full_log(plan, dividers=4):
    lines = [f"Info: Promoted '{FULL_NETS[user]}.{'rec_eclk' if user == 'rec' else 'eclk'}' "
             f"to bank {bank} ECLK{index}." for user, (bank, index) in plan.items()]
    lines.append(f"Info: \t             CLKDIVF:       {dividers}/      4   {25 * dividers}%")
    lines.append("Info: Program finished normally.")
    return "\n".join(lines) + "\n"


def full_placed(plan, dividers=None, skip=()):
    """Placed netlist holding each user's ECLKSYNCB, edge-clock buffer and CLKDIVF."""
    dividers = dividers or {user: index for user, (bank, index) in plan.items()}
    cells, netnames = {}, {}
    for number, (user, (bank, index)) in enumerate(plan.items()):
        prefix = FULL_NETS[user]
        eclk = f"{prefix}.{'rec_eclk' if user == 'rec' else 'eclk'}"
        x = "126" if bank in ("2", "3") else "0"
        edge, buffered = 10 * number + 1, 10 * number + 2
        netnames[eclk] = {"bits": [edge]}
        netnames[f"{eclk}$eclk{bank}_{index}"] = {"bits": [buffered]}
        cells[f"{prefix}.u_eclk"] = {
            "type": "ECLKSYNCB", "attributes": {"NEXTPNR_BEL": f"X{x}/Y47/ECLKSYNC{index}_BK{bank}"},
            "port_directions": {"ECLKI": "input", "ECLKO": "output"},
            "connections": {"ECLKI": [10 * number + 3], "ECLKO": [edge]}}
        cells[f"{eclk}$buffer"] = {
            "type": "TRELLIS_ECLKBUF", "attributes": {"NEXTPNR_BEL": f"X{x}/Y47/ECLKBUF{index}"},
            "port_directions": {"ECLKI": "input", "ECLKO": "output"},
            "connections": {"ECLKI": [edge], "ECLKO": [buffered]}}
        if user not in skip:
            cells[f"{prefix}.u_div"] = {
                "type": "CLKDIVF", "attributes": {"NEXTPNR_BEL": f"X{x}/Y46/CLKDIV{dividers[user]}"},
                "port_directions": {"CLKI": "input", "CDIVX": "output"},
                "connections": {"CLKI": [buffered], "CDIVX": [10 * number + 4]}}
    return {"modules": {"top": {"cells": cells, "netnames": netnames}}}


def run_check_eclk_full(tmp_path, log, placed):
    (tmp_path / "nextpnr.log").write_text(log)
    if placed is not None:
        (tmp_path / "placed.json").write_text(json.dumps(placed))
    return subprocess.call([sys.executable, os.path.join(ROOT, "scripts", "check_eclk.py"), "--full",
                            str(tmp_path / "nextpnr.log")])


def test_eclk_full_plan_passes(tmp_path):
    assert run_check_eclk_full(tmp_path, full_log(FULL_PLAN), full_placed(FULL_PLAN)) == 0


def test_eclk_full_other_order_passes(tmp_path):
    plan = dict(FULL_PLAN, adc_c=("6", "0"), rec=("6", "1"))
    assert run_check_eclk_full(tmp_path, full_log(plan), full_placed(plan)) == 0


def test_eclk_full_shared_edge_clock_fails(tmp_path):
    plan = dict(FULL_PLAN, adc_c=("6", "0"))
    assert run_check_eclk_full(tmp_path, full_log(plan), full_placed(plan)) != 0


def test_eclk_full_wrong_bank_fails(tmp_path):
    plan = dict(FULL_PLAN, adc_b=("2", "1"))
    assert run_check_eclk_full(tmp_path, full_log(plan), full_placed(plan)) != 0


def test_eclk_full_missing_divider_fails(tmp_path):
    assert run_check_eclk_full(tmp_path, full_log(FULL_PLAN, dividers=3),
                               full_placed(FULL_PLAN, skip=("rec",))) != 0


def test_eclk_full_divider_its_edge_clock_cannot_reach_fails(tmp_path):
    dividers = {"adc_a": "0", "adc_b": "1", "adc_c": "0", "rec": "1"}
    assert run_check_eclk_full(tmp_path, full_log(FULL_PLAN), full_placed(FULL_PLAN, dividers)) != 0


def test_eclk_full_log_and_placement_disagree_fails(tmp_path):
    plan = dict(FULL_PLAN, adc_c=("6", "0"), rec=("6", "1"))
    assert run_check_eclk_full(tmp_path, full_log(FULL_PLAN), full_placed(plan)) != 0


def test_eclk_full_without_placed_netlist_fails(tmp_path):
    assert run_check_eclk_full(tmp_path, full_log(FULL_PLAN), None) != 0


# ROUTED CROSSINGS
# The clock pairs of a full-design placement, written as nextpnr's cross-domain
# path reports, and the trigger pad's net in the detailed net timings.
CROSSING_PATHS = os.path.join(ROOT, "tests", "cases", "pnr_crossings", "paths.csv")


def crossing_paths():
    with open(CROSSING_PATHS) as handle:
        return [(row["from"], row["to"], float(row["ns"]), row["source"]) for row in csv.DictReader(handle)]


def path_report(start, end, delay, source):
    launch, first = ("source", 0.0) if start == "<async>" else ("clk-to-q", 0.40)
    return (f"Info: Critical path report for cross-domain path '{start}' -> '{end}':\n"
            "Info:       type curr  total name\n"
            f"Info: {launch:>10} {first:5.2f} {first:5.2f} Source {source}\n"
            f"Info: {'routing':>10} {delay - first:5.2f} {delay:5.2f} Net sink_d (10,20) -> (30,40)\n"
            "Info:                          Sink sink_TRELLIS_FF_Q.M\n"
            f"Info: {'setup':>10}  0.00 {delay:5.2f} Source sink_TRELLIS_FF_Q.M\n"
            f"Info: {first:.2f} ns logic, {delay - first:.2f} ns routing\n\n")


def trigger_timing(delay):
    endpoints = [{"cell": "u_frontend.u_timebase.trig_sampled_TRELLIS_FF_Q", "port": "M",
                  "event": "posedge $glbnet$proc_clk", "delay": [delay, delay]},
                 {"cell": "u_control.u_sequence.u_trig.chain_TRELLIS_FF_Q", "port": "M",
                  "event": "posedge eth_clk", "delay": [3.10, 3.10]}]
    return [{"driver": "prf_trigger$tr_io", "port": "O", "event": "<async>", "net": "prf_trigger$TRELLIS_IO_IN",
             "endpoints": endpoints}]


def run_report(tmp_path, achieved=95.0, sections=("utilization", "fmax"), hold_lines="", paths=None, trigger=5.52):
    report = {"critical_paths": []}
    if "utilization" in sections:
        report["utilization"] = {"TRELLIS_COMB": {"used": 10, "available": 83640}}
    if "fmax" in sections:
        report["fmax"] = {"$glbnet$proc_clk": {"achieved": achieved, "constraint": 90.0}}
    if trigger is not None:
        report["detailed_net_timings"] = trigger_timing(trigger)
    (tmp_path / "report.json").write_text(json.dumps(report))
    paths = crossing_paths() if paths is None else paths
    (tmp_path / "nextpnr.log").write_text(
        "Info: Routing complete.\n"
        "Info: Critical path report for clock '$glbnet$proc_clk' (posedge -> posedge):\n"
        + hold_lines + "".join(path_report(*path) for path in paths) + "Info: Program finished normally.\n")
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pnr_report.py"), str(tmp_path)],
                          capture_output=True, text=True)


def write_run(tmp_path, achieved, sections=("utilization", "fmax"), hold_lines=""):
    return run_report(tmp_path, achieved, sections, hold_lines).returncode


def with_path(start, end, delay):
    paths = [path for path in crossing_paths() if not (path[0] == start and path[1] == end)]
    return paths + [(start, end, delay, "planted_TRELLIS_FF_Q.Q")]


def test_pnr_report_met(tmp_path):
    assert write_run(tmp_path, 95.0) == 0


def test_pnr_report_missed_clock_fails(tmp_path):
    assert write_run(tmp_path, 85.0) != 0


def test_pnr_report_hold_violation_fails(tmp_path):
    assert write_run(tmp_path, 95.0, hold_lines="Info: 3 Hold/min time violations (showing 10 worst paths):\n") != 0


def test_pnr_report_missing_section_fails(tmp_path):
    assert write_run(tmp_path, 95.0, sections=("utilization",)) != 0


def test_pnr_report_crossings_within_bounds(tmp_path):
    result = run_report(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "| sample FIFO (x3) | 11.1, 9.5 | within on 6 clock pairs" in result.stdout
    assert "prf_trigger route 5.52 ns" in result.stdout
    assert "RAM write to read port not judged" in result.stdout


def test_pnr_report_crossing_over_bound_fails(tmp_path):
    result = run_report(tmp_path, paths=with_path("posedge proc_clk", "posedge eth_clk", 8.30))
    assert result.returncode == 1
    assert "crossing proc_clk -> eth_clk 8.30 ns over its 8.0 ns bound" in result.stdout


def test_pnr_report_trigger_pad_over_bound_fails(tmp_path):
    result = run_report(tmp_path, paths=with_path("<async>", "posedge proc_clk", 14.60), trigger=14.60)
    assert result.returncode == 1
    assert "crossing <async> -> proc_clk 14.60 ns over its 14.0 ns bound" in result.stdout
    assert "trigger pad into proc_clk: route 14.60 ns over its 14.0 ns bound" in result.stdout


def test_pnr_report_trigger_route_over_bound_behind_another_pad_fails(tmp_path):
    result = run_report(tmp_path, trigger=14.20)
    assert result.returncode == 1 and "route 14.20 ns over its 14.0 ns bound" in result.stdout


def test_pnr_report_bounded_crossing_missing_fails(tmp_path):
    paths = [path for path in crossing_paths() if path[0] != "posedge eth_rxc_global"]
    result = run_report(tmp_path, paths=paths)
    assert result.returncode == 1
    assert "no routed path eth_rxc_global -> eth_clk in the report (RGMII receive FIFO)" in result.stdout


def test_pnr_report_trigger_route_missing_fails(tmp_path):
    result = run_report(tmp_path, trigger=None)
    assert result.returncode == 1 and "no detailed net timings" in result.stdout


def test_pnr_report_unlisted_crossing_fails(tmp_path):
    result = run_report(tmp_path, paths=with_path("posedge rec_sclk", "posedge u_frontend.g_chip[1].u_capture.sclk", 1.0))
    assert result.returncode == 1
    assert "rec_sclk -> u_frontend.g_chip[1].u_capture.sclk is in no row of the Crossings table" in result.stdout


def test_pnr_report_unbounded_crossing_is_named(tmp_path):
    result = run_report(tmp_path, paths=with_path("posedge u_frontend.g_chip[0].u_capture.sclk", "posedge eth_clk", 9.0))
    assert result.returncode == 0
    assert "| 9.00 |  | no bound (status bits, lane delay taps and bit slip, resets into crossings) |" in result.stdout


# A routed two-clock case shows that the cross-domain reports and the trigger's
# net timings of the installed nextpnr are read. The full design's other clock
# pairs are missing from it, so the report must fail on them.
def test_pnr_report_reads_a_routed_case(tmp_path):
    case = os.path.join(ROOT, "tests", "cases", "pnr_crossings")
    netlist = tmp_path / "crossing_case.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang -v {CELLS_BB} {case}/crossing_case.sv --top crossing_case; "
                    f"synth_ecp5 -top crossing_case -json {netlist}"], check=True)
    run = tmp_path / "run"
    run.mkdir()
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
                    "--lpf", f"{case}/crossing_case.lpf", "--lpf-allow-unconstrained",
                    "--report", str(run / "report.json"), "--detailed-timing-report", "--log", str(run / "nextpnr.log")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pnr_report.py"), str(run)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert re.search(r"\| posedge eth_clk \| posedge proc_clk \| \d+\.\d\d \| 11\.1 \| within \|", result.stdout)
    assert re.search(r"\| <async> \| posedge proc_clk \| \d+\.\d\d \| 14\.0 \| within, from prf_trigger\$tr_io\.O \|",
                     result.stdout)
    assert re.search(r"prf_trigger route \d+\.\d\d ns", result.stdout)
    assert "no routed path rec_sclk -> proc_clk in the report (drain FIFO)" in result.stdout


# LOAD COUNT CHECK (scripts/check_fanout.py)
def fanout_netlist(tmp_path, loads, name):
    """A netlist of one register driving `loads` LUT inputs on net `name`."""
    cells = {"src": {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                     "connections": {"CLK": [2], "DI": [3], "Q": [4]}}}
    for k in range(loads):
        cells[f"lut{k}"] = {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                            "connections": {"A": [4], "Z": [10 + k]}}
    netnames = {"clk": {"bits": [2]}, "d": {"bits": [3]}, name: {"bits": [4]}}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"sweepsar_top": {"cells": cells, "netnames": netnames}}}))
    return str(path)


def run_fanout(path):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_fanout.py"), path, "--limit", "50"],
                          capture_output=True, text=True)


def test_fanout_within_limit_passes(tmp_path):
    assert run_fanout(fanout_netlist(tmp_path, 50, "u_cond.dup_phase")).returncode == 0


def test_fanout_merged_copy_fails(tmp_path):
    result = run_fanout(fanout_netlist(tmp_path, 51, "u_cond.dup_phase"))
    assert result.returncode == 1 and "FAIL u_cond.dup_phase" in result.stdout


def test_fanout_reset_is_exempt(tmp_path):
    assert run_fanout(fanout_netlist(tmp_path, 500, "proc_rst")).returncode == 0


def test_fanout_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "broken.json"
    path.write_text("{")
    assert run_fanout(str(path)).returncode == 1


def test_fanout_global_network_is_exempt(tmp_path):
    path = fanout_netlist(tmp_path, 500, "rst_cond")
    design = json.loads(open(path).read())
    module = design["modules"]["sweepsar_top"]
    module["cells"]["src"] = {"type": "DCCA", "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
                              "connections": {"CLKI": [3], "CE": ["1"], "CLKO": [4]}}
    open(path, "w").write(json.dumps(design))
    assert run_fanout(path).returncode == 0
    assert run_fanout(fanout_netlist(tmp_path, 500, "rst_cond")).returncode == 1


# SYNCHRONIZER INPUTS (scripts/check_sync_inputs.py)
def sync_case(tmp_path, feed):
    case = os.path.join(ROOT, "tests", "cases", "sync_inputs", "sync_case.sv")
    netlist = tmp_path / f"sync_case_{feed}.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang -G FEED={feed} {os.path.join(ROOT, 'rtl', 'pkg', 'cdc_lib.sv')} {case} --top sync_case; "
                    f"script {os.path.join(ROOT, 'flow', 'keep_copies.ys')}; "
                    f"synth_ecp5 -top sync_case -nowidelut -json {netlist}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return run_sync_inputs(netlist)


def run_sync_inputs(path):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_sync_inputs.py"), str(path)],
                          capture_output=True, text=True)


def test_sync_inputs_from_flops_pass(tmp_path):
    result = sync_case(tmp_path, 0)
    assert result.returncode == 0, result.stdout
    assert "synchronizers: 3 level, 1 reset" in result.stdout
    assert "exempt u_trig" in result.stdout and "offenders: 0" in result.stdout


def test_sync_inputs_logic_in_front_fails(tmp_path):
    result = sync_case(tmp_path, 1)
    assert result.returncode == 1
    assert "FAIL u_feed: first flop u_feed.chain_TRELLIS_FF_Q (dst_clk) fed by LUT4" in result.stdout
    assert "offenders: 1" in result.stdout


def test_sync_inputs_pad_not_in_documents_fails(tmp_path):
    result = sync_case(tmp_path, 2)
    assert result.returncode == 1 and "fed by pad spare_pad" in result.stdout


def test_sync_inputs_without_synchronizer_fails(tmp_path):
    path = tmp_path / "plain.json"
    path.write_text(json.dumps({"modules": {"plain": {"attributes": {"top": "00000000000000000000000000000001"},
                                                      "ports": {}, "cells": {}, "netnames": {}}}}))
    assert run_sync_inputs(path).returncode == 2
    path.write_text("{")
    assert run_sync_inputs(path).returncode == 2


# KEPT LUT RAM READ REGISTER
# Yosys moves a register on a LUT RAM's read data to the read address. A
# register named kept_ must stay on the data, and the same source with the
# register renamed shows the move that the rule stops.
def kept_read_registers(tmp_path, name):
    source = open(os.path.join(ROOT, "tests", "cases", "kept_read", "kept_read.sv")).read()
    path = tmp_path / f"{name}.sv"
    path.write_text(source.replace("kept_head", name))
    netlist = tmp_path / f"{name}.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {path} --top kept_read; script {os.path.join(ROOT, 'flow', 'keep_copies.ys')}; "
                    f"synth_ecp5 -top kept_read -nowidelut -json {netlist}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    cells = json.loads(netlist.read_text())["modules"]["kept_read"]["cells"].values()
    return sum(1 for cell in cells if cell["type"] == "TRELLIS_FF")


def test_kept_read_register_stays_on_the_data(tmp_path):
    assert kept_read_registers(tmp_path, "kept_head") >= 71
    assert kept_read_registers(tmp_path, "head_register") < 71


# HOLD ANALYSIS
# nextpnr prints a hold count only when it is above zero, so a clean log has
# no hold line. This case must violate, which shows that the analysis runs on
# the project's device and that pnr_report reads it.
def test_hold_analysis_fires(tmp_path):
    case = os.path.join(ROOT, "tests", "cases", "hold_case")
    netlist = tmp_path / "hold_case.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog -sv {case}/hold_case.sv; synth_ecp5 -top hold_case -json {netlist}"],
                   check=True)
    run = tmp_path / "run"
    run.mkdir()
    placed = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                             "--json", str(netlist), "--lpf", f"{case}/hold_case.lpf",
                             "--lpf-allow-unconstrained", "--report", str(run / "report.json"),
                             "--log", str(run / "nextpnr.log")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    assert placed.returncode != 0
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "pnr_report.py"), str(run)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    held = [line for line in result.stdout.splitlines() if line.startswith("Hold: ")]
    assert held and int(held[0].split()[1]) > 0


def test_missing_routed_report_is_no_hold_result(tmp_path):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import pnr_report
    assert pnr_report.hold_result("Info: Placed 10 cells\n") == (None, [])
    routed = "Info: Routing complete.\nInfo: Critical path report for clock 'a' (posedge -> posedge):\n"
    assert pnr_report.hold_result(routed) == (0, [])


# LINE COVERAGE
COVERAGE = os.path.join(ROOT, "scripts", "line_coverage.py")


def coverage_run(build, rtl, *extra):
    return subprocess.run([sys.executable, COVERAGE, "--report-only", "--build", str(build), "--rtl", str(rtl)]
                          + list(extra), capture_output=True, text=True)


@pytest.fixture(scope="module")
def covered_design(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cov")
    rtl = folder / "rtl"
    rtl.mkdir()
    (rtl / "pick.sv").write_text(
        "module pick;\n"
        "  int value = 0;\n"
        "  initial begin\n"
        "    if (value == 0)\n"
        "      value = 1;\n"
        "    else\n"
        "      value = 2;\n"
        "    $finish;\n"
        "  end\n"
        "endmodule\n")
    subprocess.run(["verilator", "--binary", "--coverage-line", "--Mdir", str(folder / "obj"), "-o", "pick",
                    str(rtl / "pick.sv")], check=True, capture_output=True)
    data = folder / "build" / "data"
    data.mkdir(parents=True)
    subprocess.run([str(folder / "obj" / "pick"), f"+verilator+coverage+file+{data / 'pick.dat'}"], check=True,
                   capture_output=True)
    return folder


def test_coverage_report_lists_missed_lines(covered_design):
    result = coverage_run(covered_design / "build", covered_design / "rtl", "--min", "10")
    assert result.returncode == 0, result.stdout
    assert "rtl/pick.sv" in result.stdout and "not covered: 7" in result.stdout


def test_coverage_below_bar_fails(covered_design):
    result = coverage_run(covered_design / "build", covered_design / "rtl", "--min", "100")
    assert result.returncode == 1 and "below 100 %" in result.stdout


def test_coverage_without_data_fails(tmp_path):
    (tmp_path / "data").mkdir()
    result = coverage_run(tmp_path, tmp_path)
    assert result.returncode == 1 and "no coverage files" in result.stdout


def test_coverage_unreadable_data_fails(tmp_path):
    (tmp_path / "data").mkdir()
    (tmp_path / "data" / "bad.dat").write_text("not coverage data\n")
    result = coverage_run(tmp_path, tmp_path)
    assert result.returncode == 1 and "FAIL" in result.stdout


def test_coverage_outside_rtl_fails(covered_design, tmp_path):
    result = coverage_run(covered_design / "build", tmp_path)
    assert result.returncode == 1 and "in the coverage data" in result.stdout


# CAUSES OF UNCOVERED LINES
def causes_run(design, *rows):
    causes = design / "causes.csv"
    causes.write_text("file,text,occurrence,cause,reason\n" + "".join(row + "\n" for row in rows))
    return coverage_run(design / "build", design / "rtl", "--causes", str(causes))


ELSE_ROW = "rtl/pick.sv,value = 2;,1,unreachable,value starts at 0"


def test_causes_listed_by_cause(covered_design):
    result = causes_run(covered_design, ELSE_ROW)
    assert result.returncode == 0, result.stdout
    assert "(unreachable): 1 lines" in result.stdout and "rtl/pick.sv:7: value = 2;" in result.stdout


def test_unclassified_line_fails(covered_design):
    result = causes_run(covered_design)
    assert result.returncode == 1 and "rtl/pick.sv:7: uncovered and not classified" in result.stdout
    assert "rtl/pick.sv,value = 2;,1,," in (covered_design / "build" / "causes_draft.csv").read_text()


def test_new_test_row_on_uncovered_line_fails(covered_design):
    result = causes_run(covered_design, "rtl/pick.sv,value = 2;,1,new_test,a test that does not reach it")
    assert result.returncode == 1 and "covered by a new test but is not covered" in result.stdout


def test_stale_rows_fail(covered_design):
    result = causes_run(covered_design, ELSE_ROW, "rtl/pick.sv,value = 3;,1,miss,a line since removed",
                        "rtl/pick.sv,value = 1;,1,miss,a line covered now",
                        "rtl/gone.sv,x = 1;,1,miss,a file since removed")
    assert result.returncode == 1
    assert "no occurrence 1 of 'value = 3;'" in result.stdout
    assert "rtl/pick.sv:5 is covered now" in result.stdout
    assert "rtl/gone.sv is not in the coverage data" in result.stdout


def test_unknown_cause_fails(covered_design):
    result = causes_run(covered_design, "rtl/pick.sv,value = 2;,1,later,no cause")
    assert result.returncode == 1 and "unknown cause 'later'" in result.stdout


# A return inside a branch of a function is never counted, though the calls take every such branch.
def test_verilator_skips_return_lines(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    (rtl / "step.sv").write_text(
        "module step;\n"
        "  function automatic int next(input int value);\n"
        "    if (value == 0)\n"
        "      return 1;\n"
        "    return 0;\n"
        "  endfunction\n"
        "  function automatic int pick(input int value);\n"
        "    case (value)\n"
        "      0:       return 5;\n"
        "      default: return 6;\n"
        "    endcase\n"
        "  endfunction\n"
        "  int value = 0;\n"
        "  initial begin\n"
        "    value = next(value) + pick(value);\n"
        "    value = next(value) + pick(value);\n"
        "    $finish;\n"
        "  end\n"
        "endmodule\n")
    subprocess.run(["verilator", "--binary", "--coverage-line", "--Mdir", str(tmp_path / "obj"), "-o", "step",
                    str(rtl / "step.sv")], check=True, capture_output=True)
    data = tmp_path / "step.dat"
    subprocess.run([str(tmp_path / "obj" / "step"), f"+verilator+coverage+file+{data}"], check=True,
                   capture_output=True)
    counts = line_coverage.line_counts([data], tmp_path / "step.info", rtl)["rtl/step.sv"]
    assert counts[2] == 2 and counts[4] == 0 and counts[7] == 2 and counts[9] == counts[10] == 0, counts


# MARKER SKEW
def marker_report(tmp_path, delays, drop_section=False, crossed=False):
    nets = []
    for chip, delay in delays.items():
        target = (chip + 1) % 3 if crossed and chip == 0 else chip
        nets.append({"net": "u_frontend.g_chip[%d].u_capture.dup_marker" % chip,
                     "driver": "u_frontend.g_chip[%d].u_capture.dup_marker_TRELLIS_FF_Q" % chip,
                     "port": "Q", "event": "posedge",
                     "endpoints": [{"cell": "u_frontend.g_chip[%d].u_capture.marker_sync_TRELLIS_FF_Q_1" % target,
                                    "port": "DI", "event": "posedge", "delay": [delay, delay]}]})
    nets.append({"net": "u_frontend.g_chip[0].u_capture.marker_sync", "driver": "u_frontend.g_chip[0].u_capture.x",
                 "port": "Q", "event": "posedge",
                 "endpoints": [{"cell": "u_frontend.g_chip[0].u_capture.marker_sync_TRELLIS_FF_Q", "port": "DI",
                                "event": "posedge", "delay": [0.2, 0.2]}]})
    report = {"fmax": {}} if drop_section else {"fmax": {}, "detailed_net_timings": nets}
    (tmp_path / "report.json").write_text(json.dumps(report))
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "marker_skew.py"), str(tmp_path)],
                          capture_output=True, text=True)


def test_marker_skew_within_bound(tmp_path):
    result = marker_report(tmp_path, {0: 3.1, 1: 3.9, 2: 2.6})
    assert result.returncode == 0, result.stdout
    assert "marker spread 1.300 ns, meets" in result.stdout


def test_marker_skew_over_bound_fails(tmp_path):
    result = marker_report(tmp_path, {0: 3.1, 1: 3.9, 2: 1.9})
    assert result.returncode == 1


def test_marker_skew_needs_every_chip_and_the_section(tmp_path):
    assert marker_report(tmp_path, {0: 3.1, 1: 3.9}).returncode == 2
    assert marker_report(tmp_path, {0: 3.1, 1: 3.9, 2: 2.6}, drop_section=True).returncode == 2


def test_marker_skew_flop_of_another_chip_fails(tmp_path):
    assert marker_report(tmp_path, {0: 0.3, 1: 0.4, 2: 0.2}, crossed=True).returncode == 2


# RELEASE SEEDS
def seed_verdict(tmp_path, committed, seeds):
    folders = []
    for seed, verdict in seeds.items():
        folder = tmp_path / ("seed%d" % seed)
        folder.mkdir()
        if verdict != "not run":
            (folder / "nextpnr.log").write_text("Info: routed\n")
        if verdict == "clean":
            (folder / "summary.md").write_text("Result: clean\n")
            (folder / "clean").write_text("")
        folders.append(str(folder))
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "seed_verdict.py"),
                           "--committed", str(committed)] + folders, capture_output=True, text=True)


def test_committed_and_one_other_clean(tmp_path):
    result = seed_verdict(tmp_path, 4, {1: "missed", 2: "clean", 3: "missed", 4: "clean"})
    assert result.returncode == 0, result.stdout


def test_committed_seed_missed_fails(tmp_path):
    assert seed_verdict(tmp_path, 4, {1: "clean", 2: "clean", 3: "clean", 4: "missed"}).returncode == 1


def test_no_other_clean_seed_fails(tmp_path):
    assert seed_verdict(tmp_path, 4, {1: "missed", 2: "not run", 3: "missed", 4: "clean"}).returncode == 1


def test_crossing_over_bound_in_summary_is_not_clean(tmp_path):
    folder = tmp_path / "seed2"
    folder.mkdir()
    (folder / "nextpnr.log").write_text("Info: routed\n")
    (folder / "summary.md").write_text("Result: crossing proc_clk -> eth_clk 8.30 ns over its 8.0 ns bound\n")
    (folder / "clean").write_text("")
    result = seed_verdict(tmp_path, 4, {1: "clean", 4: "clean"})
    assert result.returncode == 0
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "seed_verdict.py"), "--committed", "2",
                             str(folder), str(tmp_path / "seed1")], capture_output=True, text=True)
    assert result.returncode == 1 and "seed 2 (committed): missed or failed (crossing proc_clk" in result.stdout


def test_stale_clean_mark_without_log_is_not_run(tmp_path):
    folder = tmp_path / "seed2"
    folder.mkdir()
    (folder / "clean").write_text("")
    (tmp_path / "seed4").mkdir()
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "seed_verdict.py"), "--committed", "4",
                             str(tmp_path / "seed4"), str(folder)], capture_output=True, text=True)
    assert result.returncode == 1 and "seed 2: not run" in result.stdout


# RESET TREE
def reset_report(tmp_path, delay, clock="$glbnet$rec_sclk", drop_section=False, name="u_rec.rec_rst",
                 global_delay=2.0, feed=None):
    endpoints = [{"cell": "u_rec.u_framer.state_TRELLIS_FF_Q_%d" % index, "port": "LSR",
                  "event": "posedge " + clock, "delay": [delay - 0.01 * index, delay - 0.01 * index]}
                 for index in range(40)]
    nets = [{"net": name, "driver": name + "_TRELLIS_FF_Q", "port": "Q", "event": "posedge " + clock,
             "endpoints": endpoints},
            {"net": "proc_rst", "driver": "u_proc_rst_global", "port": "CLKO", "event": "posedge $glbnet$proc_clk",
             "endpoints": [{"cell": "u_line.x_%d" % index, "port": "LSR", "event": "posedge $glbnet$proc_clk",
                            "delay": [global_delay, global_delay]} for index in range(40)]}]
    if feed is not None:
        nets.append({"net": "proc_rst_src", "driver": "proc_rst_src_TRELLIS_FF_Q", "port": "Q",
                     "event": "posedge $glbnet$proc_clk",
                     "endpoints": [{"cell": "u_proc_rst_global", "port": "CLKI", "event": "",
                                    "delay": [feed, feed]}]})
    report = {"fmax": {}} if drop_section else {"fmax": {}, "detailed_net_timings": nets}
    (tmp_path / "report.json").write_text(json.dumps(report))
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "reset_tree.py"), str(tmp_path)],
                          capture_output=True, text=True)


def test_reset_tree_within_bound(tmp_path):
    result = reset_report(tmp_path, 3.9)
    assert result.returncode == 0, result.stdout
    assert "global" in result.stdout


def test_reset_tree_long_global_reset_fails(tmp_path):
    # proc_clk bound: 0.75 x 11.11 ns - 1.0 ns = 7.33 ns
    result = reset_report(tmp_path, 3.9, global_delay=7.5)
    assert result.returncode == 1 and "EXCEEDS global* proc_rst" in result.stdout


def test_reset_tree_adds_the_route_into_the_buffer(tmp_path):
    assert reset_report(tmp_path, 3.9, global_delay=5.0, feed=2.0).returncode == 0
    result = reset_report(tmp_path, 3.9, global_delay=5.0, feed=2.5)
    assert result.returncode == 1 and "7.50 ns" in result.stdout and "EXCEEDS global proc_rst" in result.stdout


def test_reset_tree_long_recorder_reset_fails(tmp_path):
    result = reset_report(tmp_path, 4.47)
    assert result.returncode == 1 and "EXCEEDS fabric u_rec.rec_rst" in result.stdout


def test_reset_tree_needs_the_section_and_a_known_clock(tmp_path):
    assert reset_report(tmp_path, 3.9, drop_section=True).returncode == 2
    assert reset_report(tmp_path, 3.9, clock="$glbnet$mystery").returncode == 2


# ROUTED NETS
def routed_design(tmp_path, proc_rst_routing):
    cells = {
        "u_proc_rst_global": {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
                              "connections": {"CLKI": [2], "CLKO": [3]}},
        "flop": {"type": "TRELLIS_FF", "port_directions": {"LSR": "input", "DI": "input", "Q": "output"},
                 "connections": {"LSR": [3], "DI": [4], "Q": [4]}},
        "source": {"type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input"},
                   "connections": {"Q": [2], "DI": ["0"]}},
    }
    netnames = {
        "proc_rst_src": {"bits": [2], "attributes": {"ROUTING": "X1/Y1/A;X1/Y1/A->X1/Y1/B;1"}},
        "proc_rst": {"bits": [3], "attributes": {"ROUTING": proc_rst_routing}},
        "loop": {"bits": [4], "attributes": {"ROUTING": "X2/Y2/Q;X2/Y2/Q->X2/Y2/DI;1"}},
    }
    design = {"modules": {"top": {"cells": cells, "netnames": netnames}}}
    (tmp_path / "placed.json").write_text(json.dumps(design))
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_routed.py"), str(tmp_path)],
                          capture_output=True, text=True)


def test_routed_nets_all_routed(tmp_path):
    result = routed_design(tmp_path, "X3/Y3/G;X3/Y3/G->X4/Y4/LSR;1")
    assert result.returncode == 0, result.stdout


def test_unrouted_global_fails(tmp_path):
    result = routed_design(tmp_path, " ")
    assert result.returncode == 1 and "UNROUTED proc_rst (1 loads)" in result.stdout


def test_routed_check_needs_a_routed_result(tmp_path):
    (tmp_path / "placed.json").write_text(json.dumps({"modules": {"top": {"cells": {}, "netnames": {}}}}))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_routed.py"), str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 2

# RELEASE SUMMARY (scripts/release_summary.py)
SUMMARY_CLOCKS = {"proc_clk": 90.0, "eth_clk": 125.0, "rec_sclk": 150.0,
                  "u_frontend.g_chip[0].u_capture.sclk": 105.02,
                  "u_frontend.g_chip[1].u_capture.sclk": 105.02,
                  "u_frontend.g_chip[2].u_capture.sclk": 105.02,
                  "eth_rxc_global": 125.0, "ref_phase_clk": 30.0, "ref_clk$TRELLIS_IO_IN": 30.0}
SUMMARY_LOG = """Info: Device utilisation:
Info: \t                DCCA:       2/     56     3%
Info: \t        TRELLIS_COMB:     100/  83640     0%
Info: \t          TRELLIS_FF:      80/  83640     0%

Info: Promoting globals...
Info:     promoting clock net proc_rst to global network
Info:     promoting clock net proc_clk to global network
Info: Routing globals...
Info:     routing clock net proc_rst using global 0
Info:     routing clock net proc_clk using global 1
Info: Routing complete.
Info: Router1 time 12.50s
Info: Critical path report for clock 'proc_clk' (posedge -> posedge):
Info: Program finished normally.
"""
SUMMARY_STOPPED = """Info: Device utilisation:
Info: \t        TRELLIS_COMB:     100/  83640     0%
Info:       1000 |       93        906 |   93   906 |       103|       7.83     8358.52|
"""
SUMMARY_STAT = "     3   LUT4\n     2   CCU2C\n    80   TRELLIS_FF\n     1   DCCA\n"


def summary_build(tmp_path):
    """Four seeds of each image, seed 1 stopped in routing, the others clean."""
    build = tmp_path / "build"
    for image in ("pnr", "pnr-golden"):
        for seed in (1, 2, 3, 4):
            folder = build / image / f"seed{seed}"
            folder.mkdir(parents=True)
            if seed == 1:
                (folder / "nextpnr.log").write_text(SUMMARY_STOPPED)
                continue
            report = {"fmax": {clock: {"achieved": target + seed, "constraint": target}
                               for clock, target in SUMMARY_CLOCKS.items()},
                      "utilization": {"DCCA": {"used": 2, "available": 56},
                                      "TRELLIS_COMB": {"used": 100, "available": 83640},
                                      "TRELLIS_FF": {"used": 80, "available": 83640}},
                      "critical_paths": []}
            (folder / "report.json").write_text(json.dumps(report))
            (folder / "nextpnr.log").write_text(SUMMARY_LOG)
    for synth in ("synth", "synth-golden"):
        (build / synth).mkdir()
        (build / synth / "stat.txt").write_text(SUMMARY_STAT)
    return build


def run_summary(build):
    out = build / "resource_timing.rst"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "release_summary.py"), "--build",
                             str(build), "--commit", "0000000", "--out", str(out)], capture_output=True, text=True)
    return result, out


def test_summary_names_the_stopped_seed(tmp_path):
    result, out = run_summary(summary_build(tmp_path))
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert text.startswith(".. Generated by scripts/release_summary.py")
    assert "seed1: stopped in routing with 103 arcs left" in text


def test_summary_missing_clock_fails(tmp_path):
    build = summary_build(tmp_path)
    report_path = build / "pnr" / "seed3" / "report.json"
    report = json.loads(report_path.read_text())
    del report["fmax"]["rec_sclk"]
    report_path.write_text(json.dumps(report))
    result, out = run_summary(build)
    assert result.returncode == 1 and "clock rec_sclk" in result.stdout and not out.exists()


def test_summary_seed_without_report_fails(tmp_path):
    build = summary_build(tmp_path)
    (build / "pnr-golden" / "seed2" / "report.json").unlink()
    result, _ = run_summary(build)
    assert result.returncode == 1 and "seed2: nextpnr finished but left no report.json" in result.stdout


def test_summary_unreadable_report_fails(tmp_path):
    build = summary_build(tmp_path)
    (build / "pnr" / "seed4" / "report.json").write_text("{")
    result, _ = run_summary(build)
    assert result.returncode == 1 and "cannot be read" in result.stdout


def test_summary_eased_target_fails(tmp_path):
    build = summary_build(tmp_path)
    report_path = build / "pnr" / "seed2" / "report.json"
    report = json.loads(report_path.read_text())
    report["fmax"]["proc_clk"]["constraint"] = 80.0
    report_path.write_text(json.dumps(report))
    result, _ = run_summary(build)
    assert result.returncode == 1 and "proc_clk constrained to 80.00 MHz" in result.stdout


def test_summary_unrouted_global_fails(tmp_path):
    build = summary_build(tmp_path)
    log_path = build / "pnr" / "seed4" / "nextpnr.log"
    log_path.write_text(log_path.read_text().replace("Info:     routing clock net proc_rst using global 0\n", ""))
    result, out = run_summary(build)
    assert result.returncode == 1 and "global nets left without routing: proc_rst" in result.stdout
    assert "not routed" in out.read_text()

# PACKED BITSTREAMS (scripts/check_bitstream.py)
# A blank LFE5U-85F configuration packs in about a second and carries every command of a full one.
SETTINGS = ["--spimode", "fast-read", "--freq", "38.8"]


@pytest.fixture(scope="module")
def blank_bits(tmp_path_factory):
    folder = tmp_path_factory.mktemp("bits")
    config = folder / "blank.config"
    config.write_text(".device LFE5U-85F\n")
    for name, options in (("golden", SETTINGS + ["--bootaddr", "0xC20000"]),
                          ("wrong", SETTINGS + ["--bootaddr", "0x400000"]),
                          ("plain", [])):
        subprocess.check_call(["ecppack", "--compress"] + options + [str(config), str(folder / (name + ".bit"))])
    return folder


def check_bit(path, *expected):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_bitstream.py"), str(path)]
                          + list(expected), capture_output=True, text=True)


def test_bitstream_settings_read_back(blank_bits):
    result = check_bit(blank_bits / "golden.bit", "--bootaddr", "0xC20000", *SETTINGS)
    assert result.returncode == 0, result.stdout
    assert "next address  C20000" in result.stdout and "spi mode      fast-read" in result.stdout


def test_bitstream_wrong_next_address_fails(blank_bits):
    result = check_bit(blank_bits / "wrong.bit", "--bootaddr", "0xC20000", *SETTINGS)
    assert result.returncode == 1 and "next address 400000, expected C20000" in result.stdout


def test_bitstream_without_multiboot_or_spi_settings_fails(blank_bits):
    result = check_bit(blank_bits / "plain.bit", "--bootaddr", "0", *SETTINGS)
    assert result.returncode == 1
    for problem in ("multi-boot is off", "SPI mode not set", "master clock code 00"):
        assert problem in result.stdout


def test_bitstream_damaged_frame_fails(blank_bits, tmp_path):
    data = bytearray((blank_bits / "golden.bit").read_bytes())
    data[len(data) // 2] ^= 0x10
    (tmp_path / "damaged.bit").write_bytes(bytes(data))
    result = check_bit(tmp_path / "damaged.bit", "--bootaddr", "0xC20000")
    assert result.returncode == 1 and "CRC-16" in result.stdout


def test_bitstream_cut_short_fails(blank_bits, tmp_path):
    data = (blank_bits / "golden.bit").read_bytes()
    (tmp_path / "short.bit").write_bytes(data[:len(data) - 100])
    result = check_bit(tmp_path / "short.bit")
    assert result.returncode == 1 and "FAIL" in result.stdout


# FLASH IMAGE (scripts/flash_image.py)
def write_image(tmp_path, golden, slot):
    (tmp_path / "golden.bit").write_bytes(golden)
    (tmp_path / "slot.bit").write_bytes(slot)
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "flash_image.py"),
                           "--golden", str(tmp_path / "golden.bit"), "--slot", str(tmp_path / "slot.bit"),
                           "--out", str(tmp_path / "flash.bin"), "--manifest", str(tmp_path / "flash.manifest")],
                          capture_output=True, text=True)


def test_flash_image_layout(tmp_path):
    import hashlib
    import zlib
    from flash_image_sim import standin_part
    golden, slot = standin_part(3000, 41), standin_part(2000, 42)
    result = write_image(tmp_path, golden, slot)
    assert result.returncode == 0, result.stdout

    expected = bytearray(b"\xff" * (1 << 24))
    expected[:len(golden)] = golden
    expected[0x400000:0x400000 + len(slot)] = slot
    body = bytes.fromhex("00000001 a5 01 00 00") + len(slot).to_bytes(4, "big") \
        + zlib.crc32(slot).to_bytes(4, "big") + bytes(8) + b"\xff" * 4
    expected[0xC00000:0xC00020] = body + zlib.crc32(body).to_bytes(4, "big")
    expected[0xC20012:0xC20020] = bytes.fromhex("bdb3 ffffffff 7e000000 03400000")
    image = (tmp_path / "flash.bin").read_bytes()
    assert image == bytes(expected)
    assert hashlib.sha256(image).hexdigest() in (tmp_path / "flash.manifest").read_text()


def test_flash_image_oversize_slot_fails(tmp_path):
    from flash_image_sim import standin_part
    result = write_image(tmp_path, standin_part(3000, 41), standin_part((4 << 20) + 1, 42))
    assert result.returncode == 1 and "a slot holds" in result.stdout
    assert not (tmp_path / "flash.bin").exists()


def test_flash_image_needs_a_bitstream(tmp_path):
    from flash_image_sim import standin_part
    result = write_image(tmp_path, standin_part(3000, 41), b".device LFE5U-85F\n")
    assert result.returncode == 1 and "no ECP5 preamble" in result.stdout


def test_flash_image_model_check_catches_bad_slot():
    import flash_image
    from flash_image_sim import standin_part
    flash, record = flash_image.build(standin_part(3000, 41), standin_part(2000, 42))
    flash.data[0x400000 + 1000] ^= 0x01
    with pytest.raises(flash_image.ImageError, match="fails its check"):
        flash_image.model_verdict(flash, record)


# GLOBAL NETWORK ORDER (scripts/order_globals.py)
def buffer_netlist(fabric=2, clock_only=1, unbuffered_clock=False):
    cells, bit = {}, 10
    for index in range(fabric + clock_only):
        source, out = bit, bit + 1
        bit += 2
        cells[f"u_buffer_{index}"] = {"type": "DCCA", "port_directions": {"CLKI": "input", "CE": "input",
                                                                         "CLKO": "output"},
                                      "connections": {"CLKI": [source], "CE": ["1"], "CLKO": [out]}}
        port = "LSR" if index < fabric else "CLK"
        cells[f"flop_{index}"] = {"type": "TRELLIS_FF", "port_directions": {port: "input", "Q": "output"},
                                  "connections": {port: [out], "Q": [bit]}}
        bit += 1
    if unbuffered_clock:
        for index in range(5):
            cells[f"raw_{index}"] = {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "Q": "output"},
                                     "connections": {"CLK": [2], "Q": [bit]}}
            bit += 1
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells,
              "netnames": {}}
    return {"modules": {"top": module}}


def order_globals(tmp_path, netlist):
    source, out = tmp_path / "mapped.json", tmp_path / "ordered.json"
    source.write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "order_globals.py"), str(source),
                             str(out)], capture_output=True, text=True)
    return result, out


def test_order_globals_puts_clock_only_buffers_first(tmp_path):
    result, out = order_globals(tmp_path, buffer_netlist())
    assert result.returncode == 0, result.stdout
    names = list(json.loads(out.read_text())["modules"]["top"]["cells"])
    assert names[:3] == ["!global.clock.u_buffer_2", "!global.fabric.u_buffer_0", "!global.fabric.u_buffer_1"]


def test_order_globals_nine_fabric_buffers_fail(tmp_path):
    result, out = order_globals(tmp_path, buffer_netlist(fabric=9))
    assert result.returncode == 1 and "9 buffers drive more than clocks" in result.stdout
    assert not out.exists()


def test_order_globals_unbuffered_clock_fails(tmp_path):
    result, _ = order_globals(tmp_path, buffer_netlist(unbuffered_clock=True))
    assert result.returncode == 1 and "5 clock loads and no DCCA" in result.stdout


def test_order_globals_needs_a_netlist(tmp_path):
    (tmp_path / "mapped.json").write_text("{")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "order_globals.py"),
                             str(tmp_path / "mapped.json"), str(tmp_path / "ordered.json")],
                            capture_output=True, text=True)
    assert result.returncode == 2


def place_global_case(tmp_path, rename):
    """Route tests/cases/global_order with nextpnr and return check_routed's result."""
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    mapped = tmp_path / "mapped.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang -v {CELLS_BB} {os.path.join(ROOT, 'tests', 'cases', 'global_order', 'global_order.sv')}"
                    f" --top global_order; synth_ecp5 -top global_order -json {mapped}"], check=True)
    netlist = mapped
    if rename:
        netlist = tmp_path / "ordered.json"
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "order_globals.py"), str(mapped),
                        str(netlist)], check=True, capture_output=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--json", str(netlist),
                    "--lpf-allow-unconstrained", "--write", str(tmp_path / "placed.json"), "-q",
                    "--log", str(tmp_path / "nextpnr.log")], check=True, capture_output=True)
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_routed.py"), str(tmp_path)],
                          capture_output=True, text=True)


def test_global_order_routes_every_buffer(tmp_path):
    result = place_global_case(tmp_path, rename=True)
    assert result.returncode == 0, result.stdout


def test_global_order_without_renaming_leaves_resets_unrouted(tmp_path):
    result = place_global_case(tmp_path, rename=False)
    assert result.returncode == 1 and "UNROUTED rst_global" in result.stdout


# QUICK-LOOK DECIMATOR BENCH

QL_BENCH = os.path.join(ROOT, "tb", "unit", "quicklook")


def bench_runner(folder, name):
    # Both quick-look benches name their runner run_tests.py, so each is loaded under its own name.
    sys.path.insert(0, folder)
    spec = importlib.util.spec_from_file_location(name, os.path.join(folder, "run_tests.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_quicklook_bench_without_its_unit_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(QL_BENCH, "run_tests.py"), "--build", str(tmp_path),
                             "--rtl", str(tmp_path / "ql_decimator.sv")], capture_output=True, text=True)
    assert result.returncode == 1 and "is missing" in result.stdout


def bench_runner(folder, name):
    # Both quick-look benches name their runner run_tests.py, so each is loaded under its own name.
    spec = importlib.util.spec_from_file_location(name, os.path.join(folder, "run_tests.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_quicklook_log_without_summary_has_no_outcome(tmp_path):
    run_tests = bench_runner(QL_BENCH, "decimator_run_tests")
    log = tmp_path / "sim.log"
    log.write_text("data: 12 passed, 0 failed\nFAILED busy skip 3\n%Error: killed\n")
    summaries, failing = run_tests.outcome(str(log))
    assert "ql_decimator" not in summaries and failing == {("busy", "skip"): 3}


def test_quicklook_check_that_never_passed_is_incomplete():
    run_tests = bench_runner(QL_BENCH, "decimator_run_tests")
    summaries = {check: (5, 0) for check in run_tests.gen_decimator.CHECKS}
    summaries["ql_decimator"] = (5, 0)
    assert run_tests.complete(summaries)
    summaries["data"] = (0, 5)
    assert not run_tests.complete(summaries)


def test_quicklook_vectors_missing_a_corner_fail(monkeypatch):
    sys.path.insert(0, QL_BENCH)
    import gen_decimator
    monkeypatch.setattr(gen_decimator, "REQUIRED", gen_decimator.REQUIRED + ["block size 18"])
    with pytest.raises(SystemExit, match="block size 18"):
        gen_decimator.generate(1, None)

def run_twiddles(*args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "ql_twiddles.py"), *args],
                          cwd=ROOT, capture_output=True, text=True)


def test_committed_twiddle_table_matches_model():
    result = run_twiddles("--check", "rtl/quicklook/ql_twiddle_rom.sv")
    assert result.returncode == 0, result.stderr


def test_stale_twiddle_table_fails(tmp_path):
    stale = tmp_path / "ql_twiddle_rom.sv"
    text = open(os.path.join(ROOT, "rtl", "quicklook", "ql_twiddle_rom.sv")).read()
    stale.write_text(text.replace("rom[1] = 36'h400000065;", "rom[1] = 36'h400000064;"))
    assert stale.read_text() != text
    result = run_twiddles("--check", str(stale))
    assert result.returncode == 1 and "differs from" in result.stderr


def test_missing_twiddle_table_fails(tmp_path):
    result = run_twiddles("--check", str(tmp_path / "none.sv"))
    assert result.returncode == 1 and "does not exist" in result.stderr

# QUICK-LOOK ENGINE BENCH SUMMARY

def engine_bench():
    return bench_runner(os.path.join(ROOT, "tb", "unit", "quicklook_engine"), "engine_run_tests")


def engine_summary(tmp_path, lines):
    log = tmp_path / "sim.log"
    log.write_text("\n".join(lines) + "\n")
    return engine_bench().categories(str(log))


ENGINE_CLEAN = ["data: 38 passed, 0 failed", "exponent: 38 passed, 0 failed", "order: 42 passed, 0 failed",
                "bound: 37 passed, 0 failed", "handshake: 42 passed, 0 failed",
                "schedule: 40 passed, 0 failed", "ql_engine: 42 passed, 0 failed"]


def test_engine_summary_clean(tmp_path):
    assert engine_bench().verdict(0, engine_summary(tmp_path, ENGINE_CLEAN)) == []


def test_engine_summary_names_the_failed_check(tmp_path):
    lines = [l.replace("bound: 37 passed, 0 failed", "bound: 36 passed, 1 failed") for l in ENGINE_CLEAN]
    assert engine_bench().verdict(1, engine_summary(tmp_path, lines)) == ["bound"]


def test_engine_summary_without_a_check_is_no_result(tmp_path):
    lines = [l for l in ENGINE_CLEAN if not l.startswith("exponent")]
    assert engine_bench().verdict(0, engine_summary(tmp_path, lines)) is None


def test_engine_summary_of_an_empty_check_is_no_result(tmp_path):
    lines = [l.replace("schedule: 40 passed", "schedule: 0 passed") for l in ENGINE_CLEAN]
    assert engine_bench().verdict(0, engine_summary(tmp_path, lines)) is None


def test_engine_run_that_timed_out_is_no_result(tmp_path):
    assert engine_bench().verdict(None, engine_summary(tmp_path, ENGINE_CLEAN)) is None


# QUICK-LOOK GROUP BENCH

GROUP_CHECKS = ["data", "header", "groups", "start", "free", "counters", "bound", "idle", "owner"]
GROUP_CLEAN = ["%s: 27 passed, 0 failed" % check for check in GROUP_CHECKS] + ["ql_group: 27 passed, 0 failed"]


def group_module(name):
    """A script of the group bench, loaded under a name of its own like the other runners."""
    folder = os.path.join(ROOT, "tb", "unit", "quicklook_group")
    sys.path.insert(0, folder)
    spec = importlib.util.spec_from_file_location("group_" + name, os.path.join(folder, name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def group_summary(tmp_path, lines):
    log = tmp_path / "sim.log"
    log.write_text("\n".join(lines) + "\n")
    return group_module("run_tests").outcome(str(log))


def test_group_bench_without_its_unit_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tb", "unit", "quicklook_group", "run_tests.py"),
                             "--build", str(tmp_path / "build"), "--rtl-dir", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "missing" in result.stdout


def test_group_summary_clean(tmp_path):
    runner = group_module("run_tests")
    assert runner.verdict(0, *group_summary(tmp_path, GROUP_CLEAN)) == set()


def test_group_summary_names_the_failed_case(tmp_path):
    lines = [l.replace("idle: 27 passed, 0 failed", "idle: 26 passed, 1 failed") for l in GROUP_CLEAN]
    lines += ["FAILED idle drop 3"]
    runner = group_module("run_tests")
    assert runner.verdict(1, *group_summary(tmp_path, lines)) == {("idle", "drop")}


def test_group_summary_without_a_check_is_no_result(tmp_path):
    lines = [l for l in GROUP_CLEAN if not l.startswith("owner")]
    runner = group_module("run_tests")
    assert runner.verdict(0, *group_summary(tmp_path, lines)) is None


def test_group_summary_with_a_lost_failure_line_is_no_result(tmp_path):
    lines = [l.replace("data: 27 passed, 0 failed", "data: 26 passed, 1 failed") for l in GROUP_CLEAN]
    runner = group_module("run_tests")
    assert runner.verdict(1, *group_summary(tmp_path, lines)) is None


def test_group_run_that_timed_out_is_no_result(tmp_path):
    runner = group_module("run_tests")
    assert runner.verdict(None, *group_summary(tmp_path, GROUP_CLEAN)) is None


def test_group_schedule_reaches_every_corner():
    generator = group_module("gen_group")
    generator.Schedule().check_corners()


def test_group_schedule_missing_a_corner_fails(monkeypatch):
    generator = group_module("gen_group")
    monkeypatch.setattr(generator, "REQUIRED", ["group dropped", "reason 3"])
    with pytest.raises(SystemExit, match="misses: reason 3$"):
        generator.Schedule(["drop"]).check_corners()


def test_group_scene_with_a_release_at_a_handover_is_refused():
    # the sender gives the first group's buffer back as the second group is handed over
    scenes = group_module("group_scene")
    scene = scenes.schedule(["drop"])
    scene.holds.clear()
    sends = [t for t, kind, _ in scenes.run(scene).log if kind == "send"]
    first = next(e[2].seq for e in scene.events if e[1] == "line")
    scene.holds[first] = sends[1] - sends[0] + 50
    with pytest.raises(scenes.ql.TimingError, match="from the sender's release"):
        scenes.run(scene)


# QUICK-LOOK REGISTER BENCH

QL_REGS_BENCH = os.path.join(ROOT, "tb", "unit", "quicklook_regs")
REGISTER_CHECKS = ["model", "store", "access", "fields", "crossing", "settings", "counters", "busy_hazard",
                   "busy_release", "reset_accept", "status", "cover"]


def register_vectors():
    spec = importlib.util.spec_from_file_location("register_vectors", os.path.join(QL_REGS_BENCH, "gen_regs.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def register_summary(tmp_path, lines):
    log = tmp_path / "sim.log"
    log.write_text("\n".join(lines) + "\n")
    return bench_runner(QL_REGS_BENCH, "register_run_tests").outcome(str(log))


def register_clean():
    return ["{}: 10 passed, 0 failed".format(check) for check in REGISTER_CHECKS] + ["ql_regs: 120 passed, 0 failed"]


def test_register_bench_without_its_unit_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(QL_REGS_BENCH, "run_tests.py"), "--build", str(tmp_path),
                             "--rtl", str(tmp_path / "ql_regs.sv")], capture_output=True, text=True)
    assert result.returncode == 1 and "is missing" in result.stdout


def test_register_summary_clean_is_complete(tmp_path):
    summaries, failing = register_summary(tmp_path, register_clean())
    assert bench_runner(QL_REGS_BENCH, "register_run_tests").complete(summaries) and failing == {}


def test_register_summary_without_a_check_is_incomplete(tmp_path):
    summaries, _ = register_summary(tmp_path, [l for l in register_clean() if not l.startswith("busy_hazard")])
    assert not bench_runner(QL_REGS_BENCH, "register_run_tests").complete(summaries)


def test_register_summary_of_an_empty_check_is_incomplete(tmp_path):
    lines = [l.replace("crossing: 10 passed", "crossing: 0 passed") for l in register_clean()]
    summaries, _ = register_summary(tmp_path, lines)
    assert not bench_runner(QL_REGS_BENCH, "register_run_tests").complete(summaries)


def test_register_log_cut_short_has_no_total(tmp_path):
    lines = register_clean()[:3] + ["FAILED busy_hazard quick 2", "%Error: killed"]
    summaries, failing = register_summary(tmp_path, lines)
    assert "ql_regs" not in summaries and failing == {("busy_hazard", "quick"): 2}


def test_register_vectors_missing_a_corner_fail(monkeypatch):
    vectors = register_vectors()
    monkeypatch.setattr(vectors, "REQUIRED", vectors.REQUIRED + ["multilook 32 x 1"])
    with pytest.raises(SystemExit, match="multilook 32 x 1"):
        vectors.generate(1, None)


def test_register_vectors_inside_a_timing_bound_are_refused(monkeypatch):
    vectors = register_vectors()
    monkeypatch.setattr(vectors, "SETTLE", 1)
    with pytest.raises(vectors.ql.TimingError):
        vectors.generate(1, None)


def test_register_plant_that_changes_nothing_fails(monkeypatch):
    vectors = register_vectors()
    monkeypatch.setattr(vectors, "REQUIRED", [])
    monkeypatch.setattr(vectors.Vectors, "decode", lambda self: None)
    with pytest.raises(SystemExit, match="plant hole found no access"):
        vectors.generate(1, "hole")


# QUICK-LOOK DATAGRAM CHECK OF THE SCENE RUNNER


def datagram_case(tmp_path, expected, received):
    scene, out = tmp_path / "scene", tmp_path / "out"
    scene.mkdir(parents=True)
    out.mkdir(parents=True)
    if expected is not None:
        (scene / "ql_expected.txt").write_text("".join(f"{mode} {frame.hex()}\n" for mode, frame in expected))
    if received is not None:
        (out / "ql_received.txt").write_text("".join(f"{1000 * k} {frame.hex()}\n" for k, frame in enumerate(received)))
    records = {frame[46:50].hex(): frame[50:54].hex() for _, frame in expected or []}
    (out / "records.txt").write_text("G full 47010004 00000000 00000001 00000004 7c73190d\n" +
                                     "".join(f"L full 4c010008 {seq} {time} 00000001\n" for seq, time in records.items()))
    return run_scene.check_datagrams(scene, out)


FRAME = bytes(range(82)) + bytes(200)


def test_datagrams_matching_pass(tmp_path):
    assert datagram_case(tmp_path, [("full", FRAME), ("full", FRAME[::-1])], [FRAME, FRAME[::-1]]) is None


def test_no_datagrams_expected_or_received_pass(tmp_path):
    assert datagram_case(tmp_path, None, []) is None


def test_datagram_byte_fails(tmp_path):
    bad = FRAME[:100] + b"\x01" + FRAME[101:]
    assert "differs from byte 100" in datagram_case(tmp_path, [("full", FRAME)], [bad])


def test_flagged_datagram_payload_ignored_but_header_fails(tmp_path):
    payload = FRAME[:100] + b"\x01" + FRAME[101:]
    assert datagram_case(tmp_path / "payload", [("header", FRAME)], [payload]) is None
    header = FRAME[:60] + b"\xff" + FRAME[61:]
    assert "differs from byte 60" in datagram_case(tmp_path / "header", [("header", FRAME)], [header])


def test_missing_and_extra_datagrams_fail(tmp_path):
    assert "1 datagrams received, 2 expected" in datagram_case(tmp_path, [("full", FRAME)] * 2, [FRAME])


def test_unexpected_datagram_fails(tmp_path):
    assert "1 datagrams received, 0 expected" in datagram_case(tmp_path, None, [FRAME])


def test_datagram_length_fails(tmp_path):
    assert "has 281 bytes" in datagram_case(tmp_path, [("full", FRAME)], [FRAME[:-1]])


def test_trigger_time_taken_from_the_recorded_line(tmp_path):
    later = FRAME[:50] + (int.from_bytes(FRAME[50:54], "big") + 1594).to_bytes(4, "big") + FRAME[54:]
    assert "differs from byte 52" in datagram_case(tmp_path / "model", [("full", FRAME)], [later])
    assert datagram_case(tmp_path / "recorded", [("full", later)], [later]) is None


def test_datagram_of_an_unrecorded_line_fails(tmp_path):
    other = FRAME[:46] + bytes(4) + FRAME[50:]
    scene, out = tmp_path / "scene", tmp_path / "out"
    datagram_case(tmp_path, [("full", FRAME)], [FRAME])
    (scene / "ql_expected.txt").write_text(f"full {other.hex()}\n")
    assert "which was not recorded" in run_scene.check_datagrams(scene, out)


def test_missing_capture_file_fails(tmp_path):
    assert "no ql_received.txt" in datagram_case(tmp_path, [("full", FRAME)], None)


def replay_case(tmp_path, taps, timeline=""):
    from model import scenes
    scene, out = tmp_path / "scene", tmp_path / "out"
    scene.mkdir(parents=True)
    out.mkdir(parents=True)
    with open(os.path.join(ROOT, "tests", "cases", "points_short.json")) as handle:
        (scene / "ql_scene.json").write_text(scenes.dump(scenes.with_quicklook(json.load(handle))))
    (out / "ql_received.txt").write_text("")
    (out / "records.txt").write_text("")
    if taps is not None:
        (out / "ql_taps.txt").write_text("".join(f"{t}\n" for t in taps))
    if timeline is not None:
        (out / "ql_timeline.txt").write_text(timeline)
    return run_scene.check_datagrams(scene, out)


def test_replay_without_tap_times_fails(tmp_path):
    assert "no ql_taps.txt" in replay_case(tmp_path, None)


def test_replay_without_a_timeline_fails(tmp_path):
    assert "no ql_timeline.txt" in replay_case(tmp_path, [400_000_000], None)


def test_replay_with_a_record_missing_at_the_tap_fails(tmp_path):
    assert "3 records reached the tap, the model has 11 and 0 cut" in replay_case(tmp_path, [400_000_000, 500_000_000, 600_000_000])


def static_and_replay_case(tmp_path, monkeypatch, replayed):
    from model import scenes
    datagram_case(tmp_path, [("full", FRAME)], [FRAME])
    scene, out = tmp_path / "scene", tmp_path / "out"
    (scene / "ql_scene.json").write_text("{}")
    (out / "ql_taps.txt").write_text("0\n")
    (out / "ql_timeline.txt").write_text("")

    def replay(folder, taps, path, timeline):
        path.write_text("".join(f"{mode} {frame.hex()}\n" for mode, frame in replayed))
        return replayed, None

    monkeypatch.setattr(scenes, "replay", replay)
    return run_scene.check_datagrams(scene, out)


def test_expansion_equal_to_the_replay_passes(tmp_path, monkeypatch):
    assert static_and_replay_case(tmp_path, monkeypatch, [("full", FRAME)]) is None


def test_expansion_other_than_the_replay_fails(tmp_path, monkeypatch):
    other = FRAME[:60] + b"\xff" + FRAME[61:]
    assert "differs from the expansion at datagram 1" in static_and_replay_case(tmp_path, monkeypatch, [("full", other)])
    assert "differs from the expansion at datagram 2" in static_and_replay_case(tmp_path / "more", monkeypatch,
                                                                                [("full", FRAME)] * 2)


def test_trigger_time_of_a_line_numbered_again_after_an_ethernet_reset(tmp_path):
    # line 1 is recorded before the reset and again after it, and each datagram takes its own
    first_segment = FRAME[:64] + bytes(1) + FRAME[65:]
    before = first_segment[:46] + (1).to_bytes(4, "big") + (5000).to_bytes(4, "big") + first_segment[54:]
    after = first_segment[:46] + (1).to_bytes(4, "big") + (700).to_bytes(4, "big") + first_segment[54:]
    scene, out = tmp_path / "scene", tmp_path / "out"
    datagram_case(tmp_path, [("full", before)], [before])
    (scene / "ql_expected.txt").write_text(f"full {before.hex()}\nfull {before.hex()}\n")
    (out / "ql_received.txt").write_text(f"0 {before.hex()}\n1000 {after.hex()}\n")
    (out / "records.txt").write_text("L full 4c010008 00000001 00001388 00000001\n"
                                     "L full 4c010008 00000001 000002bc 00000001\n")
    assert run_scene.check_datagrams(scene, out) is None


class Timeline:
    def __init__(self, events):
        self.events = events

    def timeline(self):
        return self.events


def timeline_case(tmp_path, pulses, early, late=None):
    """pulses and the model's events in proc_clk cycles from the testbench's reference edge 0."""
    from fractions import Fraction
    from model import scenes
    tmp_path.mkdir(parents=True, exist_ok=True)
    path = tmp_path / "ql_timeline.txt"
    path.write_text("".join(f"{16800 + 11200 * c} {kind}\n" for c, kind in pulses))
    models = [Timeline([(Fraction(c, 3), kind, seq) for c, kind, seq in ends]) for ends in (early, late or early)]
    return scenes.check_timeline(models, scenes.ql_timeline(path))


PULSES = [(900, "tap"), (1731, "decimated"), (1733, "start"), (19527, "done"), (19867, "handover")]
MODEL = [(1731, "decimated", 4), (1733, "start", 4), (19527, "done", 4), (19867, "handover", 4)]


def test_timeline_at_the_models_cycles_passes(tmp_path):
    assert timeline_case(tmp_path, PULSES, MODEL) == 4


def test_timeline_pulse_a_cycle_late_fails(tmp_path):
    from model import scenes
    late = [(c + (kind == "done"), kind) for c, kind in PULSES]
    with pytest.raises(scenes.SceneError, match=r"out_last of line 4 at .*\(\+1 cycles\)$"):
        timeline_case(tmp_path, late, MODEL)


def test_timeline_missing_pulse_fails(tmp_path):
    from model import scenes
    with pytest.raises(scenes.SceneError, match="0 hand-over pulses, the model has 1"):
        timeline_case(tmp_path, PULSES[:-1], MODEL)


def test_timeline_between_the_ends_of_a_bound_passes_and_outside_fails(tmp_path):
    from model import scenes
    waited = MODEL[:3] + [(19900, "handover", 4)]
    assert timeline_case(tmp_path, PULSES[:-1] + [(19880, "handover")], MODEL, waited) == 4
    with pytest.raises(scenes.SceneError, match=r"the model has .* to .* \(\+1 cycles\)"):
        timeline_case(tmp_path / "after", PULSES[:-1] + [(19901, "handover")], MODEL, waited)


def test_timeline_line_that_does_not_parse_fails(tmp_path):
    from model import scenes
    (tmp_path / "ql_timeline.txt").write_text("1000 done\nstart 1200\n")
    with pytest.raises(scenes.SceneError, match="line 2 does not parse"):
        scenes.ql_timeline(tmp_path / "ql_timeline.txt")


def test_default_setup_refuses_a_quicklook_scene():
    from model import scenes
    with open(os.path.join(ROOT, "tests", "cases", "quicklook_short.json")) as handle:
        with pytest.raises(scenes.SceneError, match="already sets up"):
            scenes.with_quicklook(json.load(handle))

# QUICK-LOOK SENDER BENCH

QL_SENDER_BENCH = os.path.join(ROOT, "tb", "unit", "quicklook_sender")


def sender_frames():
    spec = importlib.util.spec_from_file_location("sender_frames", os.path.join(QL_SENDER_BENCH, "gen_sender.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def sender_verdict(tmp_path, lines, code=0):
    log = tmp_path / "sim.log"
    log.write_text("\n".join(lines) + "\n")
    runner = bench_runner(QL_SENDER_BENCH, "sender_run_tests")
    summaries, failing = runner.outcome(str(log))
    return runner.verdict(code, summaries, failing)


def sender_clean():
    checks = sender_frames().CHECKS
    return ["{}: 23 passed, 0 failed".format(check) for check in checks] + ["ql_sender: 23 passed, 0 failed"]


def test_sender_bench_without_its_unit_fails(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(QL_SENDER_BENCH, "run_tests.py"), "--build", str(tmp_path),
                             "--rtl", str(tmp_path / "ql_sender.sv")], capture_output=True, text=True)
    assert result.returncode == 1 and "missing" in result.stdout


def test_sender_summary_clean_is_complete(tmp_path):
    assert sender_verdict(tmp_path, sender_clean()) == set()


def test_sender_summary_without_a_check_is_incomplete(tmp_path):
    assert sender_verdict(tmp_path, [l for l in sender_clean() if not l.startswith("idle")]) is None


def test_sender_summary_of_an_empty_check_is_incomplete(tmp_path):
    lines = [l.replace("reset: 23 passed", "reset: 0 passed") for l in sender_clean()]
    assert sender_verdict(tmp_path, lines) is None


def test_sender_failures_must_match_the_summary(tmp_path):
    lines = [l.replace("read: 23 passed, 0 failed", "read: 21 passed, 2 failed") for l in sender_clean()]
    assert sender_verdict(tmp_path, lines + ["FAILED read bins_1 2"], code=1) is None
    assert sender_verdict(tmp_path, lines + ["FAILED read bins_1 2", "FAILED read bins_2176 2"],
                          code=1) == {("read", "bins_1"), ("read", "bins_2176")}


def test_sender_log_cut_short_has_no_verdict(tmp_path):
    assert sender_verdict(tmp_path, sender_clean()[:3] + ["FAILED frame bins_1 1", "%Error: killed"], code=1) is None


def test_sender_ip_checksum_of_a_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert sender_frames().ip_checksum(header) == 0xB861
    assert sender_frames().ip_checksum(header[:10] + bytes.fromhex("b861") + header[12:]) == 0


def test_sender_frame_carries_the_ethernet_residue():
    frames = sender_frames()
    payload = bytes(range(40)) + bytes(2)
    good = frames.frame(payload, (0x020000000001, 0x0A000001, 0x514C), (0x020000000002, 0x0A000002, 0x514C))
    swapped = frames.frame(payload, (0x020000000001, 0x0A000001, 0x514C), (0x020000000002, 0x0A000002, 0x514C),
                           plant="fcs_order")
    assert good[:8] == bytes([0x55] * 7 + [0xD5]) and len(good) == 8 + 14 + 20 + 8 + len(payload) + 4
    assert zlib.crc32(good[8:]) == 0x2144DF1C
    assert zlib.crc32(swapped[8:]) != 0x2144DF1C


# QUICK-LOOK BENCH HARNESS

def harness():
    spec = importlib.util.spec_from_file_location("quicklook_bench_runner",
                                                  os.path.join(ROOT, "tb", "unit", "bench_runner.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_harness_tool_that_cannot_start_is_no_result(tmp_path):
    log = tmp_path / "tool.log"
    assert harness().run([str(tmp_path / "no_such_tool")], str(log), 10) is None
    assert "cannot run" in log.read_text()


def test_harness_mutant_whose_text_is_gone_fails(tmp_path, capsys):
    source = tmp_path / "ql_unit.sv"
    source.write_text("assign a = b;\n")
    bench = harness().Bench(str(tmp_path), "ql_unit", str(tmp_path / "build"))
    bench.mutants([(str(source), "assign a = c;", "assign a = 1'b0;")], [str(source)], lambda *unused: (True, ""))
    assert bench.results == [False] and "original text not found once" in capsys.readouterr().out
    assert bench.finish() == 1


# RELEASE RUN
def test_release_run_refuses_a_disk_without_room(tmp_path):
    build = tmp_path / "build"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "release_run.py"),
                             "--build", str(build), "--min-free-gb", "1e9"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2
    assert "GB needed" in result.stdout
    assert not (build / "release" / "logs").exists()


# HARD BLOCK SITES (scripts/place_blocks.py)
def blocks_netlist():
    cells = {"u_a.mem": {"type": "DP16KD", "attributes": {}, "connections": {}},
             "u_a.mult": {"type": "MULT18X18D", "attributes": {}, "connections": {}},
             "u_a.lut": {"type": "LUT4", "attributes": {}, "connections": {}}}
    return {"modules": {"top": {"attributes": {"top": "1"}, "cells": cells, "netnames": {}}}}


def place_blocks(tmp_path, lines):
    source, blocks, out = tmp_path / "in.json", tmp_path / "blocks.txt", tmp_path / "out.json"
    source.write_text(json.dumps(blocks_netlist()))
    blocks.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "place_blocks.py"), str(source),
                             str(blocks), str(out)], capture_output=True, text=True)
    return result, out


def test_place_blocks_sets_sites(tmp_path):
    result, out = place_blocks(tmp_path, ["# label", "u_a.mem X15/Y70/EBR1", "u_a.mult X27/Y58/MULT18_5"])
    assert result.returncode == 0, result.stdout
    cells = json.loads(out.read_text())["modules"]["top"]["cells"]
    assert cells["u_a.mem"]["attributes"]["BEL"] == "X15/Y70/EBR1"
    assert cells["u_a.mult"]["attributes"]["BEL"] == "X27/Y58/MULT18_5"


@pytest.mark.parametrize("lines, message", [
    (["u_a.mem X13/Y70/EBR0", "u_b.mem X22/Y70/EBR0"], "no cell u_b.mem"),
    (["u_a.mem X13/Y70/EBR0", "u_a.mult X13/Y70/EBR0"], "not a MULT18X18D site"),
    (["u_a.mem X13/Y58/EBR0"], "not on the device"),
    (["u_a.mem X14/Y70/EBR0"], "not on the device"),
    (["u_a.mem X13/Y70/EBR0", "u_a.mem X22/Y70/EBR0"], "listed again"),
    (["u_a.mem X13/Y70/EBR0", "u_a.mult X13/Y70/EBR0"], "given twice"),
    (["u_a.lut X13/Y70/EBR0"], "is a LUT4"),
    (["u_a.mem X13/Y70/EBR0 extra"], "expected a cell and a site"),
    (["# nothing"], "lists no cell"),
])
def test_place_blocks_fails(tmp_path, lines, message):
    result, out = place_blocks(tmp_path, lines)
    assert result.returncode == 1 and message in result.stdout and not out.exists(), result.stdout


def test_summary_names_a_committed_seed_per_image(tmp_path):
    build = summary_build(tmp_path)
    out = build / "resource_timing.rst"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "release_summary.py"), "--build",
                             str(build), "--commit", "0000000", "--out", str(out), "--seed", "4",
                             "--golden-seed", "2"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "The committed seeds are slot seed 4 and golden seed 2." in text
    assert "committed seed 2" in text and "committed seed 4" in text
