#!/bin/bash
set -u
: "${BUILD_DIR:=build/rre}"
: "${THREADS:=2}"
export LIB_DIR=${LIB_DIR:-$BUILD_DIR/lib}
export TIMING_DB=${TIMING_DB:-$BUILD_DIR/7_eco.odb}
export TIMING_SPEF=${TIMING_SPEF:-$BUILD_DIR/7_eco.spef}
export THREADS

# Sign-off's figures of release 1.0 with shift hold at SS as the ECO stage report gave it
# (28.6 ps), so the comparison, which finds 11.8 ps, must fail on exactly that figure.
name=altered_report
out=$BUILD_DIR/timing_compare_faults/$name
rm -rf "$out"
mkdir -p "$out"
TIMING_OUT=$out TIMING_SIGNOFF=$(dirname "$0")/timing_compare_altered_report.json \
  openroad -exit -no_init -threads "$THREADS" eco/readback/report.tcl > "$out/check.log" 2>&1
status=$?
text="shift SS hold: 11.8 ps against sign-off's 28.6 ps"
if [ $status -eq 1 ] && grep -q '^TIMING FAIL: 1 of 45 checks' "$out/check.log" && grep -qF "$text" "$out/check.log"; then
  echo "case $name: $(grep '^TIMING FAIL' "$out/check.log")"
  exit 0
fi
echo "case $name: the timing comparison did not fail as it must (exit $status), see $out/check.log"
exit 1
