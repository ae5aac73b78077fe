#!/usr/bin/env bash
# Solver read-after-write checks

set -euo pipefail

out=${SOLVER_CHECKS_OUT:-build/solver_checks}
here=$(dirname "$0")
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
runs=(${SOLVER_CHECKS_RUNS:-workload solver_limits})

# Read the design and bench files from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
models=("$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for file in "${rtl[@]}" "${bench[@]}" "$here/erl_levinson_checks.sv" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "solver checks: $file not found"
    echo "SOLVER CHECKS FAIL"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
echo "solver checks: bench with erl_levinson_checks bound in, results in $out"

# Build with two jobs unless told otherwise
echo "solver checks: building"
start=$(date +%s)
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module pitaya_erl_tb \
  --output-groups 2 --output-split-cfuncs 1000 \
  --Mdir "$out/obj" -o bench "${models[@]}" "${rtl[@]}" "${bench[@]}" "$here/erl_levinson_checks.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SOLVER CHECKS FAIL"; exit 1; }
make -s -C "$out/obj" -f Vpitaya_erl_tb.mk -j "${SOLVER_CHECKS_JOBS:-2}" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; echo "SOLVER CHECKS FAIL"; exit 1; }
echo "solver checks: built in $(( $(date +%s) - start )) s"

# Run each test and judge it by its verdict
# A crash, a time-out or a missing binding leaves no pass.
failed=0
for run in "${runs[@]}"; do
  log="$out/run.$run.log"
  timeout 600 "$out/obj/bench" +test="$run" > "$log" 2>&1 || true
  if ! grep -q '^solver checks: bound in ' "$log"; then
    echo "solver checks: $run ran without the checks bound"
    failed=1
  elif grep -q 'Assertion failed\|%Error' "$log"; then
    grep -m 3 'Assertion failed\|%Error' "$log"
    echo "solver checks: $run failed an assertion"
    failed=1
  elif ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
    echo "solver checks: $run gave no BENCH PASS"
    failed=1
  else
    echo "solver checks: $run passed"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "SOLVER CHECKS FAIL"
  exit 1
fi
echo "SOLVER CHECKS PASS"
