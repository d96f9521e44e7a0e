#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tb/unit/eth"
out=${ETH_BUILD:-/var/cache/sweepsar/eth/sim}
mkdir -p "$out"
passed=0
failed=0

note() {
  if [ "$1" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1: $2"
}

# HOST ENCODER
if python3 -m pytest -q -p no:cacheprovider "$here/test_regclient.py"; then
  note pass "regclient tests"
else
  note fail "regclient tests"
fi

# VECTORS
python3 "$here/eth_vectors.py" "$out/vec" || note fail "vector generation"
python3 "$here/eth_vectors.py" "$out/vec_drop" --mutate drop > /dev/null || note fail "vector generation (drop)"
python3 "$here/eth_vectors.py" "$out/vec_link" --mutate link > /dev/null || note fail "vector generation (link)"
python3 "$here/eth_vectors.py" "$out/vec_reason" --mutate reason > /dev/null || note fail "vector generation (reason)"
python3 "$here/eth_vectors.py" "$out/vec_preamble" --mutate preamble > /dev/null || note fail "vector generation (preamble)"
python3 "$here/eth_vectors.py" "$out/vec_accept" --mutate accept > /dev/null || note fail "vector generation (accept)"
mkdir -p "$out/vec_stim"
cp "$out/vec"/*.hex "$out/vec"/bus.txt "$out/vec_stim/"
sed '3i bogus 1' "$out/vec/stim.txt" > "$out/vec_stim/stim.txt"

# BUILD
if ! verilator --binary --timing -j 2 -DSIMULATION --timescale 1ps/1ps -Wno-fatal \
     -Wno-INITIALDLY -Wno-ZERODLY --top-module tb_eth -Mdir "$out/obj" \
     "$root/rtl/pkg/sar_pkg.sv" "$root/rtl/pkg/cdc_lib.sv" "$root/tb/models/tb_pkg.sv" "$root/tb/prims/ecp5_cells.sv" \
     "$root"/rtl/eth/*.sv "$here/tb_eth.sv" > "$out/build.log" 2>&1; then
  note fail "verilator build, see $out/build.log"
  echo "$passed passed, $failed failed"
  exit 1
fi

# A run passes when the testbench prints its summary with no failure.
run() {
  timeout 600 "$out/obj/Vtb_eth" "$@" > "$out/run.log" 2>&1
  grep -E "^eth_top: [0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -n 1
}

# NORMAL RUNS
# rxc at the nominal period, 2 % slow (gaps in the byte stream) and 0.1 % fast.
for quarter in 2000 2040 1998; do
  summary=$(run +vectors="$out/vec" +quarter=$quarter)
  if [[ "$summary" == *" 0 failed" ]]; then
    note pass "rxc quarter $quarter ps: $summary"
  else
    note fail "rxc quarter $quarter ps: ${summary:-no summary}"
    grep FAIL "$out/run.log" | head -n 5
  fi
done

# FAULT INJECTION
# Each bad input must make its check fail.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  summary=$(run "$@")
  if [[ -n "$summary" && "$summary" != *" 0 failed" ]] && grep -q "$pattern" "$out/run.log"; then
    note pass "$name caught: $(grep -m 1 FAIL "$out/run.log")"
  else
    note fail "$name not caught: ${summary:-no summary}"
  fi
}

expect_fail "UDP reply byte"      "UDP reply 1 differs"              +vectors="$out/vec" +mutate=reply_byte
expect_fail "ARP reply byte"      "ARP reply 1 differs"              +vectors="$out/vec" +mutate=arp_byte
expect_fail "extra reply"         "unexpected UDP frame"             +vectors="$out/vec" +mutate=extra_frame
expect_fail "extra ARP reply"     "unexpected ARP reply"             +vectors="$out/vec" +mutate=extra_arp
expect_fail "missing ARP replies" "of 6 ARP replies"                 +vectors="$out/vec" +mutate=extra_expect
expect_fail "missing UDP replies" "of 37 UDP replies"                +vectors="$out/vec" +mutate=extra_expect
expect_fail "missing bus access"  "of 2289 bus accesses"             +vectors="$out/vec" +mutate=extra_expect
expect_fail "verdict count"       "verdicts for one frame"           +vectors="$out/vec" +mutate=verdicts
expect_fail "bus access data"     "bus access 2 is"                  +vectors="$out/vec" +mutate=bus_data
expect_fail "bus request dropped" "request dropped before its ack"   +vectors="$out/vec" +mutate=bus_drop
expect_fail "bus request changed" "request changed while open"       +vectors="$out/vec" +mutate=bus_change
expect_fail "bus request raised"  "raised again on the cycle after"  +vectors="$out/vec" +mutate=bus_raise
expect_fail "transmit error"      "transmit error signalled"         +vectors="$out/vec" +mutate=tx_error
expect_fail "inter-frame gap"     "inter-frame gap of"               +vectors="$out/vec" +mutate=tx_gap
expect_fail "preamble"            "preamble and SFD"                 +vectors="$out/vec" +mutate=tx_format
expect_fail "PHY reset timing"    "PHY reset released after"         +vectors="$out/vec" +mutate=phy_reset
expect_fail "MDC level"           "MDC held low"                     +vectors="$out/vec" +mutate=mdc
expect_fail "sync timeout"        "timed out waiting"                +vectors="$out/vec" +mutate=timeout
expect_fail "time limit"          "simulation time limit"            +vectors="$out/vec" +limit_us=100
expect_fail "dropped frame kept"  "unexpected bus access\|bus access 0 is" +vectors="$out/vec_drop"
expect_fail "link activity"       "link_active is 0, expected 1"     +vectors="$out/vec_link"
expect_fail "stimulus parse"      "unknown stimulus line"            +vectors="$out/vec_stim"
expect_fail "drop reason"         "not refused for ipsum"            +vectors="$out/vec_reason"
expect_fail "preamble refusal"    "verdict on a frame without"       +vectors="$out/vec_preamble"
expect_fail "frame refused"       "frame [0-9]* refused"             +vectors="$out/vec_accept"
expect_fail "datagram byte"       "datagram reply 1 differs"         +vectors="$out/vec" +mutate=ql_byte
expect_fail "sender without go"   "differs from byte\|unexpected"    +vectors="$out/vec" +mutate=ql_nogo
expect_fail "reply wait"          "a reply waited for 1 datagrams"   +vectors="$out/vec" +mutate=ql_wait

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
