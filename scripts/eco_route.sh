#!/bin/bash
set -u -o pipefail
: "${BUILD_DIR:?}"
: "${LOG_DIR:?}"
: "${REPORT_DIR:?}"
: "${THREADS:?}"

# Each round keeps every wire outside the patch but those of the nets that earlier rounds found
# in the way: a pin without access point (DRT-1231) or a marker left by the route. After the last
# round the whole block is routed again from its guides.
rounds=${ECO_ROUTE_ROUNDS:-3}
blocked_pins=$REPORT_DIR/7_eco_blocked_pins.txt
blocking_nets=$REPORT_DIR/7_eco_blocking_nets.txt
rm -f "$blocked_pins" "$blocking_nets"
touch "$blocked_pins" "$blocking_nets"

# timing of each mode and corner, one corner a session, and the stage report
stage_report() {
  if ! REPORT_STAGE=7_eco openroad -exit -no_init -threads "$THREADS" flow/rre/final.tcl \
      > "$LOG_DIR/7_eco_report.log" 2>&1; then
    tail -n 30 "$LOG_DIR/7_eco_report.log"
    echo "eco report failed, see $LOG_DIR/7_eco_report.log"
    exit 1
  fi
}

summary() {
  grep -E '^(eco route|detailed route markers|step )' "$1"
  python3 scripts/kept_wires.py "$BUILD_DIR/6_final.def" "$BUILD_DIR/7_eco.def" \
    "$REPORT_DIR/7_eco_nets.txt" | tee -a "$REPORT_DIR/7_eco.txt"
}

for round in $(seq 1 "$rounds"); do
  log=$LOG_DIR/7_eco_route_$round.log
  start=$(date +%s)
  if openroad -exit -no_init -threads "$THREADS" flow/rre/eco_route.tcl > "$log" 2>&1; then
    seconds=$(( $(date +%s) - start ))
    stage_report
    echo "eco route: round $round routed in $seconds s" | tee -a "$REPORT_DIR/7_eco.txt"
    summary "$log"
    exit
  fi
  known=$(sort -u "$blocked_pins" "$blocking_nets" | wc -l)
  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" >> "$blocked_pins"
  echo "eco route: round $round failed after $(( $(date +%s) - start )) s, see $log"
  grep -E '^(\[ERROR|Error)' "$log" | tail -n 3
  if [ "$(sort -u "$blocked_pins" "$blocking_nets" | wc -l)" -eq "$known" ]; then
    echo "eco route: round $round found no net in the way, so another round would fail alike"
    break
  fi
done

echo "eco route: FALLBACK, the route that keeps the wires failed, the whole block is routed again from its guides"
log=$LOG_DIR/7_eco_route_whole.log
start=$(date +%s)
if ! ECO_ROUTE_WHOLE=1 openroad -exit -no_init -threads "$THREADS" flow/rre/eco_route.tcl > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "eco route failed, see $log"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
stage_report
echo "eco route: fallback after $round rounds, the whole block routed in $seconds s" | \
  tee -a "$REPORT_DIR/7_eco.txt"
summary "$log"
