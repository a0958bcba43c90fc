#!/bin/bash
set -u
: "${BUILD_DIR:=build/rre}"
: "${REPORT_DIR:=$BUILD_DIR/reports}"
export BUILD_DIR REPORT_DIR

cases="utilisation:utilisation orientation:macro_orientation channel:macro_channels halo:keep_out
pin_side:pin_sides pin_opening:pin_openings chain:scan_balance routing_layer:routing_layers"
passed=0
failed=0
mkdir -p "$BUILD_DIR/faults"
for entry in $cases; do
  name=${entry%%:*}
  rule=${entry##*:}
  dir=$BUILD_DIR/faults/$name
  rm -rf "$dir"
  if ! FAULT_CASE=$name FAULT_DIR=$dir openroad -exit -no_init -threads 1 tests/cases/damage_floorplan.tcl > "$dir.damage.log" 2>&1; then
    echo "case $name: damage script failed, see $dir.damage.log"
    failed=$((failed + 1))
    continue
  fi
  placed=$BUILD_DIR/3_place.odb
  floorplan=$BUILD_DIR/2_floorplan.odb
  [ -f "$dir/3_place.odb" ] && placed=$dir/3_place.odb
  [ -f "$dir/2_floorplan.odb" ] && floorplan=$dir/2_floorplan.odb
  CHECK_PLACED_DB=$placed CHECK_FLOORPLAN_DB=$floorplan \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > "$dir.check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $rule:" "$dir.check.log"; then
    echo "case $name: fails $rule as it must"
    passed=$((passed + 1))
  else
    echo "case $name: the check did not fail $rule (exit $status), see $dir.check.log"
    failed=$((failed + 1))
  fi
done
echo "floorplan faults: $passed caught, $failed missed"
[ $failed -eq 0 ]
