#!/usr/bin/env bash
# Delayed cell models

set -euo pipefail

output=${1:?usage: scripts/delayed_cells.sh OUTPUT}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Copy the cell models with a flop delay
# The kit's models have no delays, so a flop behind a longer branch of the
# clock tree would see its neighbour's new output on the same edge. A delay
# of 100 ps on every flop and latch output keeps each edge clean.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$output"

# Count the delayed outputs
outputs=$(grep -c '^\s*buf (Q' "$cells/sg13g2_stdcell.v" || true)
delayed=$(grep -c '^\s*buf #0.1 (Q' "$output" || true)
if [ "$delayed" -eq 0 ] || [ "$delayed" -ne "$outputs" ]; then
  echo "cells: $delayed of $outputs flop and latch outputs delayed in the cell models"
  exit 1
fi
echo "cells: $delayed flop and latch outputs delayed by 100 ps"
