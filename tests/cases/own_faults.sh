#!/bin/bash
set -u
: "${BUILD_DIR:=build/rre}"
: "${CHECK_DIR:=$BUILD_DIR/checks}"
: "${FINAL_DB:=$BUILD_DIR/6_final.odb}"
: "${FLOORPLAN_DB:=$BUILD_DIR/2_floorplan.odb}"
: "${CHAIN_FILE:=$BUILD_DIR/reports/scan_chains.txt}"
: "${MAKE_COMMAND:=make}"
export CHAIN_FILE

# case, make target, and a text that the failed check must print
cases="scan_shift:scan-shift:1 of 16 chains
slvt_share:slvt-share:SLVT
chain_balance:chain-balance:apart
start_utilisation:start-utilisation:the freeze's core
hold_buffers:hold-buffers:u_deadline_mem.u_macro has
clock_tree:clock-tree:on the clk port's own net"

passed=0
failed=0
while IFS=: read -r name target text; do
  dir=$CHECK_DIR/faults/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  source_db=$FINAL_DB
  [ "$name" = start_utilisation ] && source_db=$FLOORPLAN_DB
  if ! FAULT_CASE=$name FAULT_SOURCE=$source_db FAULT_DB=$dir/damaged.odb \
    openroad -exit -no_init -threads 1 tests/cases/damage_own.tcl > "$dir/damage.log" 2>&1; then
    echo "case $name: damage script failed, see $dir/damage.log"
    failed=$((failed + 1))
    continue
  fi

  # the clock tree case needs one mode and corner only
  $MAKE_COMMAND --no-print-directory "$target" CHECK_MODES=func CHECK_CORNERS=SS \
    FINAL_DB="$dir/damaged.odb" FLOORPLAN_DB="$dir/damaged.odb" CHECK_DIR="$dir" > "$dir/check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL ${name}:" "$dir/check.log" && grep -qF "$text" "$dir/check.log"; then
    echo "case $name: $(grep "^FAIL ${name}:" "$dir/check.log")"
    passed=$((passed + 1))
  else
    echo "case $name: the check did not fail as it must (exit $status), see $dir/check.log"
    failed=$((failed + 1))
  fi
done <<< "$cases"
# netlist cases: case, make target, options, and texts that the failed check must print, separated by |;
# the capture case runs the two patterns that reach the cut paths, to save three quarters of its time
netlist_cases="scan_capture:scan-capture:--patterns 1,4:u_bitmap_mem.u_collar.capture_q[5] captured other than the rtl|fed by the bypass register of u_bank_mem3
mbist_results:mbist-results:--macros u_bank_mem5 --levels netlist:netlist u_bank_mem5
memory_latency:memory-latency::u_bitmap_mem: netlist read latency"
netlist=${FINAL_DB%.odb}.v

while IFS=: read -r name target options texts; do
  dir=$CHECK_DIR/faults/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! python3 tests/cases/damage_netlist.py "$name" "$netlist" "$dir/damaged.v" > "$dir/damage.log" 2>&1; then
    echo "case $name: damage script failed, see $dir/damage.log"
    failed=$((failed + 1))
    continue
  fi
  $MAKE_COMMAND --no-print-directory "$target" CHECK_NETLIST="$dir/damaged.v" CHECK_OPTIONS="$options" \
    CHECK_DIR="$dir" > "$dir/check.log" 2>&1
  status=$?
  missing=""
  IFS='|' read -ra required <<< "$texts"
  for text in "${required[@]}"; do
    grep -qF "$text" "$dir/check.log" || missing="$missing '$text'"
  done
  if [ $status -ne 0 ] && grep -q "^FAIL ${name}:" "$dir/check.log" && [ -z "$missing" ]; then
    echo "case $name: $(grep "^FAIL ${name}:" "$dir/check.log")"
    passed=$((passed + 1))
  else
    echo "case $name: the check did not fail as it must (exit $status, missing$missing), see $dir/check.log"
    failed=$((failed + 1))
  fi
done <<< "$netlist_cases"

echo "own check faults: $passed caught, $failed missed"
[ $failed -eq 0 ]
