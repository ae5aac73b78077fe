#!/usr/bin/env bash
# Memory BIST simulation

set -euo pipefail

out=${MBIST_SIM_OUT:-build/mbist_sim}
limit=${MBIST_SIM_LIMIT:-3600}
faults=${MBIST_FAULTS:-u_corr1/u_delay:0:1 u_capture/u_buffer2:47:0 u_solver/u_window:31:1 u_picker/u_response:63:0}
here=$(dirname "$0")
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
  netlists=(build/pitaya_erl/final.v build/erl_corr/final.v)
fi

verdict() {
  echo "MBIST $1"
  exit "$2"
}

# Check the inputs
for file in "${netlists[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  if [ ! -f "$file" ]; then
    echo "mbist: $file not found"
    verdict FAIL 1
  fi
done
for tool in tclsh iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "mbist: $tool not found"; verdict FAIL 1; }
done
rm -rf "$out"
mkdir -p "$out"
echo "mbist: pitaya_erl from ${netlists[*]}, results in $out"
start=$(date +%s)

# Write the instance and the macro table
tclsh "$here/instance.tcl" "$out/dut_instance.svh" "$faults" "${netlists[@]}" || verdict FAIL 1

# Copy the cell models with a flop delay
"$here/../delayed_cells.sh" "$out/sg13g2_stdcell_delayed.v" || verdict FAIL 1

# Compile
echo "mbist: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$out/mbist_sim.vvp" -s mbist_sim_tb -I "$out" \
  "$here/mbist_sim_tb.sv" "${netlists[@]}" \
  "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
  -y "$srams" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/compile.log" 2>&1 || {
    grep -v 'sorry: ifnone\|Timing checks are not supported' "$out/compile.log" | tail -20
    verdict FAIL 1
  }
echo "mbist: compiled in $(( $(date +%s) - start )) s"

# Run the clean and the forced-fault simulations side by side
# Each is limited in time, and a run cut short gives no verdict line.
echo "mbist: simulating, clean and forced-fault runs in parallel, $limit s limit each"
for mode in clean faults; do
  (
    begin=$(date +%s)
    timeout "$limit" vvp -n "$out/mbist_sim.vvp" +mode=$mode > "$out/$mode.log" 2>&1 \
      || echo "mbist: $mode run stopped with status $?" >> "$out/$mode.log"
    echo "mbist: $mode run took $(( $(date +%s) - begin )) s" >> "$out/$mode.log"
  ) &
done
wait

# Show each run's results
for mode in clean faults; do
  grep '^mbist: \|^MBIST ' "$out/$mode.log" || true
done
echo "mbist: took $(( $(date +%s) - start )) s"

# Judge by the verdict lines
# A crash, a time-out or a missing verdict fails like a failed macro.
clean=$(grep '^MBIST ' "$out/clean.log" | tail -1 || true)
forced=$(grep '^MBIST ' "$out/faults.log" | tail -1 || true)
if [ "$clean" != "MBIST PASS clean, 14 macros" ]; then
  echo "mbist: the clean run did not pass on all 14 macros"
  verdict FAIL 1
fi
count=$(echo $faults | wc -w)
if [ "$forced" != "MBIST PASS faults, $count of $count caught" ]; then
  echo "mbist: the forced-fault run did not catch every fault"
  verdict FAIL 1
fi
verdict PASS 0
