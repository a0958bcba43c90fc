#!/bin/bash
# usage: route.sh STEP, with ECO_DIR, LOG_DIR, THREADS and the flow's variables set, and
# ECO_ROUTED_BEFORE naming the routed database that STEP started from
# Routes STEP.odb into STEP_routed.odb in rounds. A round that stops on a pin without access point
# (DRT-1231) or leaves markers hands the nets in the way to the next round, which routes them too.
set -u -o pipefail
step=$1
: "${ECO_DIR:?}" "${LOG_DIR:?}" "${THREADS:?}"
rounds=${ECO_ROUTE_ROUNDS:-4}
reports=$ECO_DIR/reports
rm -f "$reports/${step}_blocked_pins.txt" "$reports/${step}_blocking_nets.txt"

# a step that changed no net keeps the routed database that it started from
if [ -n "${ECO_ROUTED_BEFORE:-}" ] && [ ! -s "$reports/${step}_nets.txt" ]; then
  for suffix in odb def v spef; do
    cp "$ECO_DIR/$ECO_ROUTED_BEFORE.$suffix" "$ECO_DIR/${step}_routed.$suffix"
  done
  echo "eco route: no net changed in ${step}, the database of $ECO_ROUTED_BEFORE stands" | tee "$reports/${step}_route.txt"
  exit 0
fi
touch "$reports/${step}_blocked_pins.txt" "$reports/${step}_blocking_nets.txt"

for round in $(seq 1 "$rounds"); do
  log=$LOG_DIR/${step}_route_$round.log
  start=$(date +%s)
  if ECO_STEP=$step openroad -exit -no_init -threads "$THREADS" eco/readback/route.tcl > "$log" 2>&1; then
    echo "eco route: round $round routed in $(( $(date +%s) - start )) s" | tee -a "$reports/${step}_route.txt"
    grep -E '^(eco route|step )' "$log"
    exit 0
  fi
  known=$(sort -u "$reports/${step}_blocked_pins.txt" "$reports/${step}_blocking_nets.txt" | wc -l)
  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" >> "$reports/${step}_blocked_pins.txt"
  echo "eco route: round $round failed after $(( $(date +%s) - start )) s, see $log"
  grep -E '^(\[ERROR|Error)' "$log" | tail -n 3
  if [ "$(sort -u "$reports/${step}_blocked_pins.txt" "$reports/${step}_blocking_nets.txt" | wc -l)" -eq "$known" ]; then
    echo "eco route: round $round found no net in the way, so another round would fail alike"
    exit 1
  fi
done
echo "eco route: $rounds rounds failed"
exit 1
