#!/usr/bin/env bash
# Flat timing runs

set -u -o pipefail

usage() {
  echo "usage: scripts/flat_timing.sh [-j THREADS] [-o OUT] [-m MODES] [-c CORNERS]" >&2
  exit 2
}

threads=4
out=build/flat_timing
modes="func shift bist"
corners="slow typ fast"
while getopts "j:o:m:c:" option; do
  case $option in
    j) threads=$OPTARG ;;
    o) out=$OPTARG ;;
    m) modes=$OPTARG ;;
    c) corners=$OPTARG ;;
    *) usage ;;
  esac
done

# Final views of both levels
# Each can be replaced through the environment, for example by a netlist
# written from an earlier checkpoint.
# Each corner reads the extraction at its own RC scaling, as the flow and
# sign-off do: maximum RC at the slow corner and minimum RC at the fast one.
# Read at nominal RC, run 14's top came out 0.41 ns better at the slow
# corner than the flow's final stage, which sign-off matched within 5 ps.
export TOP_NETLIST=${TOP_NETLIST:-build/pitaya_erl/final.v}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/erl_corr/final.v}
top_spef=${TOP_SPEF:-}
partition_spef=${PARTITION_SPEF:-}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

mkdir -p "$out"
table=$out/summary.txt
failed=0

# Run one session for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    run=$out/${mode}_$corner
    case $corner in
      slow|fast) scaling=.$corner ;;
      *) scaling= ;;
    esac
    export TOP_SPEF=${top_spef:-build/pitaya_erl/final$scaling.spef}
    export PARTITION_SPEF=${partition_spef:-build/erl_corr/final$scaling.spef}
    mkdir -p "$run"
    rm -f "$run/summary.txt"
    echo "flat_timing: $mode $corner started"
    start=$(date +%s)
    MODE=$mode CORNER=$corner OUT=$run sta -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$run/sta.log" 2>&1
    status=$?
    grep "^flat_timing:" "$run/sta.log"
    if [ $status -ne 0 ] || ! grep -q "^flat_timing: PASS" "$run/sta.log" || [ ! -s "$run/summary.txt" ]; then
      echo "flat_timing: $mode $corner FAILED (exit $status), log in $run/sta.log"
      grep -E "^(Error|Warning)" "$run/sta.log" | head -5
      failed=$((failed + 1))
    fi
    echo "flat_timing: $mode $corner took $(( $(date +%s) - start )) s"
  done
done

# Collect the table
{
  printf "%-6s %-5s %9s %9s %9s %9s %9s %9s\n" mode corner setup_wns setup_tns hold_wns hold_tns bnd_setup bnd_hold
  for mode in $modes; do
    for corner in $corners; do
      if [ -s "$out/${mode}_$corner/summary.txt" ]; then
        printf "%-6s %-5s %9s %9s %9s %9s %9s %9s\n" $(cat "$out/${mode}_$corner/summary.txt")
      else
        printf "%-6s %-5s %9s\n" "$mode" "$corner" "no result"
      fi
    done
  done
} > "$table"
cat "$table"

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL, $failed of the runs failed"
  exit 1
fi
echo "flat_timing: PASS"
