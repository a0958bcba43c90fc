#!/bin/bash
# the drain's queue_never_full assertion must fire in the drain bench run when mac_ready ignores held commands
set -u
cd "$(dirname "$0")/../.."
work=${FAULT_DIR:-build/faults/drain_queue}
threads=${THREADS:-2}

rm -rf "$work"
mkdir -p "$work/copy"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))') || exit 2
bench=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))') || exit 2
for name in $files; do
  mkdir -p "$work/copy/$(dirname "$name")"
  cp "$name" "$work/copy/$name"
done
if ! patch -p1 -s -d "$work/copy" < tests/cases/drain_queue_unbounded.patch; then
  echo "drain-queue-fault: the patch does not apply to the RTL"
  exit 2
fi

# behavioural clock gate, since the kit's model needs timing checks that Verilator does not run
cat > "$work/clock_gate_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

copied=""
for name in $files; do
  copied="$copied $work/copy/$name"
done
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -j "$threads" --Mdir "$work/obj" --top-module rre_tb -o bench -Itb -I"$work/copy/rtl" \
    sim/macros/*.v "$work/clock_gate_cell.sv" $copied $bench > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "drain-queue-fault: the bench did not build, see $work/build.log"
  exit 2
fi

timeout 300 "$work/obj/bench" +test=drain +period_ns=1.176 > "$work/run.log" 2>&1
if grep -q "queue_never_full" "$work/run.log"; then
  grep -m 1 "queue_never_full" "$work/run.log"
  echo "drain-queue-fault: caught"
  exit 0
fi
tail -n 5 "$work/run.log"
echo "drain-queue-fault: not caught, see $work/run.log"
exit 1
