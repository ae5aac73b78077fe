#!/usr/bin/env bash
# Drop-count crossing check

set -euo pipefail

out=${CROSSING_CHECKS_OUT:-build/crossing_checks}
here=$(dirname "$0")
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Read the design and bench files from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
models=("$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for file in "${rtl[@]}" "${bench[@]}" "$here/erl_crossing_force.sv" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "crossing checks: $file not found"
    echo "CROSSING CHECKS FAIL"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
echo "crossing checks: bench with erl_crossing_force bound in, results in $out"

# Build with two jobs unless told otherwise
echo "crossing checks: building"
start=$(date +%s)
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module pitaya_erl_tb \
  --output-groups 2 --output-split-cfuncs 1000 \
  --Mdir "$out/obj" -o bench "${models[@]}" "${rtl[@]}" "${bench[@]}" "$here/erl_crossing_force.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "CROSSING CHECKS FAIL"; exit 1; }
make -s -C "$out/obj" -f Vpitaya_erl_tb.mk -j "${CROSSING_CHECKS_JOBS:-2}" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "CROSSING CHECKS FAIL"; exit 1; }
echo "crossing checks: built in $(( $(date +%s) - start )) s"

# Run the DROPPED reads across the capture reset
# Every reset point must have had its force, and a crash or a time-out leaves no pass.
log="$out/run.dropped_clear.log"
echo "crossing checks: running dropped_clear"
start=$(date +%s)
status=0
timeout 900 "$out/obj/bench" +test=dropped_clear > "$log" 2>&1 || status=$?
echo "crossing checks: ran in $(( $(date +%s) - start )) s"
points=$(grep -c '^rst_cap_n at delay ' "$log" || true)
forces=$(grep -c '^crossing checks: first stage forced ' "$log" || true)
if [ "$status" -eq 124 ]; then
  echo "crossing checks: dropped_clear timed out"
  echo "CROSSING CHECKS FAIL"
  exit 1
fi
if ! grep -q '^crossing checks: bound in' "$log"; then
  echo "crossing checks: dropped_clear ran without the force bound"
  echo "CROSSING CHECKS FAIL"
  exit 1
fi
if grep -q '^ERROR\|%Error\|Assertion failed' "$log"; then
  grep -m 3 '^ERROR\|%Error\|Assertion failed' "$log"
  echo "CROSSING CHECKS FAIL"
  exit 1
fi
if [ "$points" -eq 0 ] || [ "$forces" -ne "$points" ]; then
  echo "crossing checks: $forces forces for $points reset points"
  echo "CROSSING CHECKS FAIL"
  exit 1
fi
if ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
  echo "crossing checks: dropped_clear gave no BENCH PASS"
  echo "CROSSING CHECKS FAIL"
  exit 1
fi
echo "crossing checks: $points reset points, each with its force, no read returned the mixture"
echo "CROSSING CHECKS PASS"
