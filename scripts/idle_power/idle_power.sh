#!/usr/bin/env bash
# Idle power against full load

set -u -o pipefail

usage() {
  echo "usage: scripts/idle_power/idle_power.sh [-j THREADS] [-o OUT] [-f FIGURES_LOG] [-l LIMIT_PCT] [-s]" >&2
  exit 2
}

threads=4
out=build/idle_power
figures_log=
limit_pct=15
synthesized=0
while getopts "j:o:f:l:s" option; do
  case $option in
    j) threads=$OPTARG ;;
    o) out=$OPTARG ;;
    f) figures_log=$OPTARG ;;
    l) limit_pct=$OPTARG ;;
    s) synthesized=1 ;;
    *) usage ;;
  esac
done

fail() {
  echo "idle_power: FAIL $*"
  exit 1
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
here=scripts/idle_power
mkdir -p "$out"

# Netlists and parasitics of both levels
# With -s the synthesized netlists are used, without parasitics, to try the
# script before the final views exist.
if [ $synthesized -eq 1 ]; then
  top_netlist=${TOP_NETLIST:-build/pitaya_erl/synth.v}
  partition_netlist=${PARTITION_NETLIST:-build/erl_corr/synth.v}
  top_spef=
  partition_spef=
else
  top_netlist=${TOP_NETLIST:-build/pitaya_erl/final.v}
  partition_netlist=${PARTITION_NETLIST:-build/erl_corr/final.v}
  top_spef=${TOP_SPEF:-build/pitaya_erl/final.spef}
  partition_spef=${PARTITION_SPEF:-build/erl_corr/final.spef}
fi
for file in $top_netlist $partition_netlist $top_spef $partition_spef; do
  [ -r "$file" ] || fail "missing file $file"
done

# Rename escaped names in netlists and SPEF
echo "idle_power: plain names"
if [ $synthesized -eq 1 ]; then
  python3 $here/plain_names.py "$top_netlist" "$out/top.v" || fail "renaming $top_netlist"
  python3 $here/plain_names.py "$partition_netlist" "$out/partition.v" || fail "renaming $partition_netlist"
else
  python3 $here/plain_names.py "$top_netlist" "$out/top.v" "$top_spef" "$out/top.spef" || fail "renaming $top_netlist"
  python3 $here/plain_names.py "$partition_netlist" "$out/partition.v" "$partition_spef" "$out/partition.spef" \
    || fail "renaming $partition_netlist"
fi

# Write cell models from the typical Liberty
# The clock gates have a statetable that Yosys skips, and come from the
# hand-written models instead.
echo "idle_power: cell models"
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch \
  $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "cell models, see $out/cells.log"
for gate in sg13g2_slgcp_1 sg13g2_lgcp_1; do
  if grep -q "^module $gate" "$out/cells.v"; then
    fail "Yosys wrote a model of $gate, which the hand-written one would clash with"
  fi
done

# Build the gate-level simulation
# The stimulus replays the testbench's workload run without its forked
# tasks, because Verilator 5.046 stops with an internal error in V3Localize
# on the testbench's noise_stream task once the final netlists are read.
# Files over 4 MB are compiled without optimization first, and trace set-up
# code too. Precompiled headers are left out, since they would have to match
# each file's options.
echo "idle_power: building the simulation"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)
verilator --cc --exe --main --timing --trace-saif --trace-underscore \
  --output-split 20000 --output-split-cfuncs 2000 \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module activity_window --Mdir "$out/obj" -o sim \
  "$out/cells.v" $here/clock_gate_cells.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$out/partition.v" "$out/top.v" rtl/erl_pkg.sv tb/erl_axi_master.sv tb/erl_cluster_sink.sv \
  $here/activity_window.sv > "$out/build.log" 2>&1 || fail "verilating, see $out/build.log"
no_pch="VK_PCH_I_FAST= VK_PCH_I_SLOW="
large=$(cd "$out/obj" && find . -maxdepth 1 -name "*.cpp" -size +4M ! -name "*Slow*" -printf "%f\n" | sed 's/\.cpp$/.o/')
if [ -n "$large" ]; then
  make -C "$out/obj" -f Vactivity_window.mk -j "$threads" OPT_FAST=-O0 $no_pch $large >> "$out/build.log" 2>&1 \
    || fail "compiling, see $out/build.log"
fi
make -C "$out/obj" -f Vactivity_window.mk -j "$threads" OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 $no_pch \
  >> "$out/build.log" 2>&1 || fail "compiling, see $out/build.log"
echo "idle_power: simulation built in $(( $(date +%s) - start )) s"

# Read the windows from a workload log
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' "$1"
}
read_windows() {
  corr_start=$(figure "$1" corr_start_ns) && corr_end=$(figure "$1" corr_end_ns) \
    && idle_start=$(figure "$1" idle_start_ns) && idle_end=$(figure "$1" idle_end_ns) \
    || fail "no window figures in $1"
}

# Run the workload on the netlists
# The full run gives the figures and must pass. Without a log of an earlier
# run of this stimulus it goes first, since the windows come from it. The
# testbench's own log will not do, because its arm takes a few more bus
# reads and its windows start about 0.5 us later.
run_full() {
  echo "idle_power: full workload run"
  local begin=$(date +%s)
  "$out/obj/sim" > "$out/workload.log" 2>&1
  echo "idle_power: full run took $(( $(date +%s) - begin )) s"
}
if [ -z "$figures_log" ]; then
  run_full
  read_windows "$out/workload.log"
else
  [ -r "$figures_log" ] || fail "missing file $figures_log"
  read_windows "$figures_log"
  run_full &
fi
echo "idle_power: full load window $corr_start to $corr_end ns, idle window $idle_start to $idle_end ns"

# Dump each window in a run of its own
for window in corr idle; do
  if [ $window = corr ]; then
    first=$corr_start
    last=$corr_end
  else
    first=$idle_start
    last=$idle_end
  fi
  (
    begin=$(date +%s)
    "$out/obj/sim" +saif="$out/$window.raw.saif" +window_start_ns=$first +window_end_ns=$last \
      > "$out/$window.log" 2>&1
    echo "idle_power: $window window run took $(( $(date +%s) - begin )) s"
  ) &
done
wait

# Check the full run
grep -q "^ACTIVITY PASS" "$out/workload.log" || fail "workload run on the netlists did not pass, see $out/workload.log"
for name in corr_start_ns corr_end_ns idle_start_ns idle_end_ns; do
  value=$(figure "$out/workload.log" $name) || fail "no figure $name in $out/workload.log"
  case $name in
    corr_start_ns) expected=$corr_start ;;
    corr_end_ns) expected=$corr_end ;;
    idle_start_ns) expected=$idle_start ;;
    idle_end_ns) expected=$idle_end ;;
  esac
  [ "$value" = "$expected" ] || fail "netlist run gives $name $value, windows used $expected"
done

# Set each SAIF to its window
for window in corr idle; do
  [ -s "$out/$window.raw.saif" ] || fail "no SAIF from the $window window run, see $out/$window.log"
done
python3 $here/saif_window.py "$out/corr.raw.saif" "$out/corr.saif" "$corr_start" "$corr_end" || fail "corr SAIF"
python3 $here/saif_window.py "$out/idle.raw.saif" "$out/idle.saif" "$idle_start" "$idle_end" || fail "idle SAIF"

# Report power of each window
spef_top=
spef_partition=
if [ $synthesized -eq 0 ]; then
  spef_top=$out/top.spef
  spef_partition=$out/partition.spef
fi
for window in corr idle; do
  echo "idle_power: power of the $window window"
  TOP_NETLIST=$out/top.v PARTITION_NETLIST=$out/partition.v TOP_SPEF=$spef_top PARTITION_SPEF=$spef_partition \
    SAIF=$out/$window.saif WINDOW=$window OUT=$out \
    sta -no_splash -threads "$threads" -exit $here/idle_power.tcl > "$out/sta_$window.log" 2>&1
  grep "^idle_power:" "$out/sta_$window.log"
  [ -s "$out/power_$window.txt" ] && ! grep -q "^idle_power: FAIL" "$out/sta_$window.log" \
    || fail "power of the $window window, see $out/sta_$window.log"
done

# Judge the ratio
python3 $here/judge.py "$out/power_corr.txt" "$out/power_idle.txt" "$limit_pct" $synthesized | tee "$out/summary.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "see $out/summary.txt"
echo "idle_power: PASS"
