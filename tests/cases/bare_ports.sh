#!/bin/bash
# usage: tests/cases/bare_ports.sh [database], by default the placed database of the build
set -u
: "${BUILD_DIR:=build/rre}"
: "${REPORT_DIR:=$BUILD_DIR/reports}"
: "${LIB_DIR:=$BUILD_DIR/lib}"
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${SDC_FILE:=flow/sdc/rre.sdc}"
export BUILD_DIR REPORT_DIR LIB_DIR FLOW_HOME SDC_FILE
database=${1:-$BUILD_DIR/3_place.odb}
log=$BUILD_DIR/faults/bare_ports.log
mkdir -p "$BUILD_DIR/faults"
BARE_PORT_DB=$database openroad -exit -no_init -threads 1 tests/cases/bare_ports.tcl > "$log" 2>&1
status=$?
grep -E '^(case|FAIL|bare ports|no scan)' "$log"
if [ $status -ne 0 ] || [ "$(grep -c '^case ' "$log")" -ne 2 ]; then
  echo "bare ports: the check missed a case on $database (exit $status), see $log"
  exit 1
fi
echo "bare ports: 2 cases caught on $database"
