#!/bin/sh
check=xprop
work=$CHECKS_OUT/xprop

fail() {
  echo "FAIL $check: $*"
  exit 1
}

for file in $RTL_FILES "$FAKERAM_MODEL" macros/*.sv checks/xprop_tb.sv; do
  [ -f "$file" ] || fail "missing ${file:-a file name}"
done
[ -n "$RTL_FILES" ] || fail "no RTL files given"
mkdir -p "$work" || fail "cannot make $work"
echo "xprop: memory model $FAKERAM_MODEL"

# both resets, then each alone, in four states
timeout "$SIM_TIMEOUT" $SIM_RUN xprop_tb checks/xprop_tb.sv $RTL_FILES macros/*.sv \
  "$FAKERAM_MODEL" > "$work/simulation.log" 2>&1
status=$?
grep '^xprop: ' "$work/simulation.log"
[ $status -ne 124 ] || fail "the simulation ran past $SIM_TIMEOUT s, see $work/simulation.log"

# results
summary=$(grep '^xprop: [0-9]* core cycles, ' "$work/simulation.log")
[ -n "$summary" ] || fail "no summary in $work/simulation.log (exit $status): $(tail -1 "$work/simulation.log")"
set -- $(echo "$summary" | sed -n -E 's/^xprop: ([0-9]+) core cycles, ([0-9]+) register port cycles, ([0-9]+) strobes, ([0-9]+) reads checked, ([0-9]+) unknown$/\1 \2 \3 \4 \5/p')
[ $# -eq 5 ] || fail "unparsed summary: $summary"
echo "FIGURE xprop_core_cycles $1"
echo "PASS xprop_core_cycles"
echo "FIGURE xprop_register_port_cycles $2"
echo "PASS xprop_register_port_cycles"
echo "FIGURE xprop_unknown_cycles $5"
echo "LIMIT xprop_unknown_cycles =0"
if [ "$5" -ne 0 ]; then
  echo "FAIL xprop_unknown_cycles: a control output was unknown in $5 checked cycles, see $work/simulation.log"
  exit 1
fi
[ $status -eq 0 ] || fail "the simulation ended with exit $status, see $work/simulation.log"
echo "PASS xprop_unknown_cycles"
