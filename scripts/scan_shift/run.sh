#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

level=${1:?usage: scripts/scan_shift/run.sh LEVEL [NETLIST...]}
shift
netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
  netlists=("build/$level/final.v")
  if [ "$level" = pitaya_erl ]; then
    netlists+=(build/erl_corr/final.v)
  fi
fi
out=${SCAN_SIM_OUT:-build/scan_sim/$level}
here=$(dirname "$0")
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Check the inputs
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "scan: $netlist not found"
    echo "SCAN FAIL"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
echo "scan: $level from ${netlists[*]}, results in $out"

# Write the instance from the level's ports
tclsh "$here/instance.tcl" "$level" "$out/dut_instance.svh" "${netlists[@]}" || { echo "SCAN FAIL"; exit 1; }

# Copy the cell models with a flop delay
"$here/../delayed_cells.sh" "$out/sg13g2_stdcell_delayed.v" || { echo "SCAN FAIL"; exit 1; }

# Compile
echo "scan: compiling"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  "$here/scan_shift_tb.sv" "${netlists[@]}" \
  "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
  -y "$srams" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/compile.log" 2>&1 || { grep -v 'sorry: ifnone\|Timing checks are not supported' "$out/compile.log" | tail -20; echo "SCAN FAIL"; exit 1; }

# Shift
echo "scan: simulating"
vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/scan_shift.log" | grep --line-buffered '^scan\|^SCAN' || true
echo "scan: $level took $(( $(date +%s) - start )) s"

# Judge by the verdict line
# A crash or a missing verdict fails like a failed chain.
chains=$(sed -n 's/^ *localparam int CHAINS = \([0-9]*\);/\1/p' "$out/dut_instance.svh")
verdict=$(grep '^SCAN ' "$out/scan_shift.log" | tail -1 || true)
if [ "$verdict" != "SCAN PASS $chains chains" ]; then
  [ -n "$verdict" ] || echo "SCAN FAIL, the simulation gave no verdict"
  exit 1
fi
