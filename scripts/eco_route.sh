#!/bin/bash
set -u
: "${LOG_DIR:?}"
: "${REPORT_DIR:?}"
: "${THREADS:?}"

# The router can stop with DRT-1231 on a pin of a net that the patch never touched. That net's
# wires are then removed too and the route is tried again, up to five times.
blocked=$REPORT_DIR/7_eco_blocked_pins.txt
rm -f "$blocked"
for attempt in 1 2 3 4 5; do
  log=$LOG_DIR/7_eco_route_attempt_$attempt.log
  start=$(date +%s)
  if openroad -exit -no_init -threads "$THREADS" flow/rre/eco_route.tcl > "$log" 2>&1; then
    grep -E '^(eco|before|detailed route markers|step )' "$log"
    echo "eco route attempt $attempt passed in $(( $(date +%s) - start )) s"
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    tail -n 30 "$log"
    echo "eco route attempt $attempt failed without DRT-1231, see $log"
    exit 1
  fi
  echo "$pins" >> "$blocked"
  echo "eco route attempt $attempt stopped after $(( $(date +%s) - start )) s, no access point on: $pins"
done
echo "eco route: no clean attempt in five, see $LOG_DIR/7_eco_route_attempt_*.log"
exit 1
