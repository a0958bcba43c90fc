#!/bin/bash
set -u
: "${LOG_DIR:?}"
: "${REPORT_DIR:?}"
: "${THREADS:?}"

# The router can stop with DRT-1231 on a pin of a net that the patch never touched. That net's
# wires are then removed too and the route is tried once more. Should that fail as well, the
# whole block is routed again from its guides.
blocked=$REPORT_DIR/7_eco_blocked_pins.txt
rm -f "$blocked"
for attempt in 1 2 3; do
  log=$LOG_DIR/7_eco_route_attempt_$attempt.log
  start=$(date +%s)
  reroute_all=0
  [ $attempt -eq 3 ] && reroute_all=1
  if ECO_REROUTE_ALL=$reroute_all openroad -exit -no_init -threads "$THREADS" flow/rre/eco_route.tcl > "$log" 2>&1; then
    grep -E '^(eco|before|detailed route markers|step )' "$log"
    echo "eco route attempt $attempt passed in $(( $(date +%s) - start )) s"
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  echo "eco route attempt $attempt failed after $(( $(date +%s) - start )) s${pins:+, no access point on: $pins}"
  tail -n 5 "$log"
  if [ $attempt -eq 1 ] && [ -z "$pins" ]; then
    echo "eco route: the first attempt failed without DRT-1231, see $log"
    exit 1
  fi
  [ -n "$pins" ] && echo "$pins" >> "$blocked"
done
echo "eco route: no attempt routed, see $LOG_DIR/7_eco_route_attempt_*.log"
exit 1
