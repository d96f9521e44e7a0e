#!/usr/bin/env bash
# Synthesis and out-of-context place and route of the conditioning, weighting and routing units.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${DSP_BUILD:-/var/cache/sweepsar/dsp}/flow
units=${*:-cond_bank weight_bank router_bank}
mkdir -p "$out"

# SYNTHESIS
for top in $units; do
  sources="-v $(yosys-config --datdir)/ecp5/cells_bb.v $root/rtl/pkg/sar_pkg.sv $root/rtl/pkg/cdc_lib.sv $root/rtl/dsp/mult18_reg.sv $root/rtl/dsp/$top.sv"

  # products as seen by the DSP mapper
  yosys -q -l "$out/$top.coarse.log" -p "read_slang $sources; hierarchy -top $top; proc; flatten; opt_expr; opt_clean; opt -nodffe -nosdff; wreduce; peepopt; opt_clean; write_json $out/$top.coarse.json"

  yosys -q -l "$out/$top.synth.log" -p "read_slang $sources; script $root/flow/keep_copies.ys; synth_ecp5 -top $top -json $out/$top.json; tee -q -o $out/$top.stat stat"
done

# PLACE AND ROUTE
# Two units at a time at most, one thread each.
for top in $units; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --threads 1 --seed 1 \
    --timing-allow-fail --json "$out/$top.json" --report "$out/$top.pnr.json" --log "$out/$top.pnr.log" \
    > /dev/null 2>&1 &
  while [ "$(jobs -r | wc -l)" -ge 2 ]; do wait -n; done
done
wait

python3 "$root/tb/unit/dsp/check_flow.py" "$out" $units
