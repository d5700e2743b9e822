#!/bin/sh
# Power by part of a layout that a sign-off run has judged: each instance's rows at the typical and the slow corner
# (checks/power_parts.tcl, the two side by side), then the tables and the estimates (checks/power_breakdown.py).
# Environment: SIGNOFF_DIR, LIMITS, CLOCK_PORTS, SUPPLY_V, POWER_OUT, POWER_RUN (the timing tool's command line).
set -u
mkdir -p "$POWER_OUT"
pids=""
for corner in TT SS; do
  CORNER=$corner RESULT_TSV="$POWER_OUT/parts_$corner.tsv" $POWER_RUN checks/power_parts.tcl \
    > "$POWER_OUT/parts_$corner.log" 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait "$pid" || status=1
done
for corner in TT SS; do
  if ! grep -q "^PASS power_parts $corner" "$POWER_OUT/parts_$corner.log"; then
    echo "FAIL power_breakdown: the $corner rows did not finish: $(grep -v STA-1212 "$POWER_OUT/parts_$corner.log" | tail -1)"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1
python3 checks/power_breakdown.py "$SIGNOFF_DIR" "$POWER_OUT/parts_TT.tsv" "$POWER_OUT/parts_SS.tsv" \
  "$POWER_OUT/parts_TT.log" "$LIMITS" "$POWER_OUT/breakdown.rst"
