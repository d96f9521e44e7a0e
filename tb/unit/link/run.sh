#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../../.."
OUT=${OUT:-/var/cache/sweepsar/link/run}
mkdir -p "$OUT"
passed=0
failed=0

rtl="rtl/pkg/sar_pkg.sv rtl/pkg/cdc_lib.sv rtl/link/link_pkg.sv"
models="tb/models/tb_pkg.sv tb/prims/ecp5_cells.sv"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
waivers="rtl/lint.vlt rtl/link/link.vlt"
flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2"

result() {
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "PASS $1"; else failed=$((failed + 1)); echo "FAIL $1"; fi
}

python3 tb/unit/link/gen_8b10b_table.py --out "$OUT/code_table.hex" > "$OUT/table.log" 2>&1 &&
  cmp -s "$OUT/code_table.hex" tb/unit/link/code_table.hex
result "code table matches its generator" $?

link_files="$rtl rtl/link/table6.sv rtl/link/rec_fifo.sv rtl/link/rec_framer.sv rtl/link/rec_link.sv"
verilator --lint-only -Wall $waivers $link_files -v $cells --top-module rec_link > "$OUT/lint_rec_link.log" 2>&1
result "lint rec_link" $?
verilator --lint-only -Wall $waivers rtl/pkg/sar_pkg.sv rtl/pkg/cdc_lib.sv rtl/link/snapshot.sv \
  --top-module snapshot > "$OUT/lint_snapshot.log" 2>&1
result "lint snapshot" $?
verilator --lint-only -Wall $waivers $rtl rtl/link/flash_ctrl.sv -v $cells --top-module flash_ctrl \
  > "$OUT/lint_flash_ctrl.log" 2>&1
result "lint flash_ctrl" $?

verilator $flags --Mdir "$OUT/enc" --top-module tb_enc_8b10b rtl/link/link_pkg.sv rtl/link/enc_8b10b.sv \
  tb/unit/link/tb_enc_8b10b.sv -o tb > "$OUT/build_enc.log" 2>&1 && timeout 300 "$OUT/enc/tb" > "$OUT/enc.log" 2>&1
result "tb_enc_8b10b" $?

verilator $flags --Mdir "$OUT/link" --top-module tb_rec_link $rtl rtl/link/table6.sv rtl/link/rec_fifo.sv \
  rtl/link/rec_framer.sv rtl/link/rec_link.sv $models tb/unit/link/tb_rec_link.sv -o tb > "$OUT/build_link.log" 2>&1
built=$?
for seed in 1 2 3; do
  [ $built -eq 0 ] && timeout 600 "$OUT/link/tb" +seed=$seed > "$OUT/link_$seed.log" 2>&1
  result "tb_rec_link seed $seed" $?
done

verilator $flags --Mdir "$OUT/snap" --top-module tb_snapshot $rtl rtl/link/snapshot.sv \
  tb/unit/link/tb_snapshot.sv -o tb > "$OUT/build_snap.log" 2>&1 && timeout 300 "$OUT/snap/tb" > "$OUT/snap.log" 2>&1
result "tb_snapshot" $?

verilator $flags --Mdir "$OUT/flash" --top-module tb_flash_ctrl $rtl rtl/link/flash_ctrl.sv $models \
  tb/unit/link/spi_flash_model.sv tb/unit/link/tb_flash_ctrl.sv -o tb > "$OUT/build_flash.log" 2>&1 &&
  timeout 300 "$OUT/flash/tb" > "$OUT/flash.log" 2>&1
result "tb_flash_ctrl" $?

for golden in 0 1; do
  name=$([ $golden -eq 1 ] && echo golden || echo slot)
  verilator $flags -GGOLDEN=$golden --Mdir "$OUT/boot_$name" --top-module tb_flash_boot $rtl rtl/link/flash_ctrl.sv \
    $models tb/unit/link/spi_flash_model.sv tb/unit/link/tb_flash_boot.sv -o tb > "$OUT/build_boot_$name.log" 2>&1 &&
    timeout 300 "$OUT/boot_$name/tb" > "$OUT/boot_$name.log" 2>&1
  result "tb_flash_boot $name" $?
done

for top in rec_link snapshot flash_ctrl; do
  yosys -q -l "$OUT/synth_$top.log" -p "read_slang -v $cells $rtl rtl/link/enc_8b10b.sv rtl/link/table6.sv \
    rtl/link/rec_fifo.sv rtl/link/rec_framer.sv rtl/link/rec_link.sv rtl/link/snapshot.sv rtl/link/flash_ctrl.sv \
    --top $top; synth_ecp5 -top $top -nowidelut; stat" > /dev/null 2>&1
  result "synth_ecp5 $top" $?
done

echo "link: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
