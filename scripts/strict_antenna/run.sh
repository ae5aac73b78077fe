#!/usr/bin/env bash
# Antenna ratios of a level's filled GDS, with each gate's driver counted
# only from the metal layer at which it joins the gate
#
# The kit's antenna deck takes a net as protected when any diffusion joins it,
# at whatever layer, and the sign-off antenna check reads only the LEF views,
# so neither sees a gate that a long lower-metal wire reaches before its
# driver is joined from a higher metal, as on the memories' input pins. This
# check writes a stricter copy of the kit's deck into the build folder at run
# time (four changed lines, which it counts), runs it on the level's
# GDS and fails on any gate whose cumulative ratio Ant.b is over the limit,
# by default the rule's own 200.

set -u -o pipefail

usage() {
  echo "usage: scripts/strict_antenna/run.sh [-j THREADS] [-l LIMIT] [-g GDS] [-o OUT] LEVEL" >&2
  exit 2
}

threads=4
limit=200
gds=
out=
while getopts "j:l:g:o:" option; do
  case $option in
    j) threads=$OPTARG ;;
    l) limit=$OPTARG ;;
    g) gds=$OPTARG ;;
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || usage
level=$1
gds=${gds:-build/$level/final.gds}
out=${out:-build/$level/strict_antenna}
# The deck reads relative paths from the GDS's folder
gds=$(realpath -m "$gds")
out=$(realpath -m "$out")
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
here=$(dirname "$0")

fail() {
  echo "strict_antenna: FAIL $level: $*"
  exit 1
}

[ -s "$gds" ] || fail "no GDS at $gds"
[ -s "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/summary.txt"

# Write the stricter deck
# 1. No net counts as protected as a whole (the has_diode flag is 0).
# 2. Each layer's ratio is 0 where a diode joins the gate at that layer or
#    below, and the plain ratio where none does.
# 3. The deck reads its rule values from the kit's folder.
deck=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck" || fail "cannot write $deck"
edits=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
[ "$edits" -eq 4 ] || fail "expected 4 edited lines in the deck, found $edits; the kit's deck has changed"

# The level's own cell is the GDS's top cell
top=$level

echo "strict_antenna: $level, $gds, top cell $top, limit $limit"
start=$(date +%s)
timeout 7200 klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
echo "strict_antenna: deck ran for $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 0 ] || fail "klayout exit $status, log in $out/klayout.log"
# KLayout can report an error and still exit 0
! grep -q "ERROR" "$out/klayout.log" || fail "the deck reported an error, log in $out/klayout.log"
[ -s "$out/antenna.lyrdb" ] || fail "no report database"

python3 "$here/summary.py" --limit "$limit" "$out/antenna.lyrdb" | tee "$out/summary.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
