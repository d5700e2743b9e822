#!/bin/sh
check=scan_shift
work=$CHECKS_OUT/scan_shift

fail() {
  echo "FAIL $check: $*"
  exit 1
}

for file in "$SCAN_NETLIST" "$SCAN_CHAINS" "$CELL_MODELS_L" "$CELL_MODELS_SL" "$FAKERAM_MODEL" macros/fakeram7_64x256.sv \
  checks/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "missing ${file:-a file name}"
done
mkdir -p "$work" || fail "cannot make $work"
echo "scan_shift: netlist $SCAN_NETLIST, chains $SCAN_CHAINS"

# shift through every chain
timeout "$SIM_TIMEOUT" $SIM_NETLIST_RUN scan_shift_tb checks/scan_shift_tb.sv "$CELL_MODELS_L" "$CELL_MODELS_SL" \
  "$FAKERAM_MODEL" macros/fakeram7_64x256.sv "$SCAN_NETLIST" +chains="$SCAN_CHAINS" > "$work/simulation.log" 2>&1
status=$?
grep '^scan_shift: chain' "$work/simulation.log"
[ $status -ne 124 ] || fail "the simulation ran past $SIM_TIMEOUT s, see $work/simulation.log"

# results
summary=$(grep '^scan_shift: [0-9]* chains, ' "$work/simulation.log")
[ -n "$summary" ] || fail "no summary in $work/simulation.log (exit $status): $(tail -1 "$work/simulation.log")"
set -- $(echo "$summary" | sed -n -E 's/^scan_shift: ([0-9]+) chains, ([0-9]+) flops, longest ([0-9]+), ([0-9]+) chains failed$/\1 \2 \3 \4/p')
[ $# -eq 4 ] || fail "unparsed summary: $summary"
echo "FIGURE scan_shift_flops $2"
echo "PASS scan_shift_flops"
echo "FIGURE scan_shift_longest_chain $3"
echo "PASS scan_shift_longest_chain"
echo "FIGURE scan_shift_failed_chains $4"
echo "LIMIT scan_shift_failed_chains =0"
if [ "$4" -ne 0 ]; then
  echo "FAIL scan_shift_failed_chains: $4 chains did not shift their pattern through, see $work/simulation.log"
  exit 1
fi
[ $status -eq 0 ] || fail "the simulation ended with exit $status, see $work/simulation.log"
echo "PASS scan_shift_failed_chains"
