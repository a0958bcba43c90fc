#!/bin/bash
# the read-back case of the registers run must fail when release attempts no longer make mac_ready low, as the
# design review supposes in DR-46: the copies then keep every slot, and no read-back reaches the return port
set -u
cd "$(dirname "$0")/../.."
work=${FAULT_DIR:-build/faults/readback}
threads=${THREADS:-2}

rm -rf "$work"
mkdir -p "$work"
if ! python3 eco/readback/source.py --out "$work/src" tests/cases/readback_attempt_unforced.patch \
    eco/readback/bench.patch > "$work/source.log" 2>&1; then
  cat "$work/source.log"
  echo "readback-fault: the patches do not apply"
  exit 2
fi
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$work/src/design.json") || exit 2
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$work/src/design.json") || exit 2

# behavioural clock gate, since the kit's model needs timing checks that Verilator does not run
cat > "$work/clock_gate_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -j "$threads" --Mdir "$work/obj" --top-module rre_tb -o bench -I"$work/src/tb" \
    -I"$work/src/rtl" sim/macros/*.v "$work/clock_gate_cell.sv" $files $bench > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "readback-fault: the bench did not build, see $work/build.log"
  exit 2
fi

timeout 300 "$work/obj/bench" +test=registers +period_ns=1.176 > "$work/run.log" 2>&1
if grep -q "release of bearer 0 not ended" "$work/run.log" && grep -q "^BENCH FAIL" "$work/run.log"; then
  grep -m 1 "release of bearer 0 not ended" "$work/run.log"
  echo "readback-fault: caught"
  exit 0
fi
tail -n 5 "$work/run.log"
echo "readback-fault: not caught, see $work/run.log"
exit 1
