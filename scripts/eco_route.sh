#!/bin/bash
set -u
: "${LOG_DIR:?}"
: "${THREADS:?}"

log=$LOG_DIR/7_eco_route.log
if ! openroad -exit -no_init -threads "$THREADS" flow/rre/eco_route.tcl > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "eco route failed, see $log"
  exit 1
fi
grep -E '^(eco route|detailed route markers|step )' "$log"
