#!/bin/bash
set -u
: "${BUILD_DIR:=build/rre}"
: "${LIB_DIR:=$BUILD_DIR/lib}"
: "${VIEW_DIR:=$BUILD_DIR/views}"
: "${VIEW_SIGNOFF:=build/signoff/rre}"
: "${VIEW_TOLERANCE_PS:=10}"
fault_dir=$BUILD_DIR/view_faults
cases_dir=$(dirname "$0")

passed=0
failed=0

# a case passes when its check exits 1 and prints the expected text
expect() {
  local name=$1 text=$2 log=$fault_dir/$1/check.log
  local status
  shift 2
  "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q '^FAIL' "$log" && grep -qF -- "$text" "$log"; then
    echo "case $name: $(grep -m1 '^FAIL' "$log" | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "case $name: the check did not fail as it must (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

damage() {
  rm -rf "$fault_dir/$1"
  mkdir -p "$fault_dir/$1"
  python3 "$cases_dir/damage_views.py" "$1" "$VIEW_DIR" "$fault_dir/$1" > "$fault_dir/$1/damage.log" 2>&1
}

# views
for name in feed_through corner_leak lef_straps lef_pin_blocked lef_strap_blocked sdc_unmatched netlist_physical; do
  if ! damage $name; then
    echo "case $name: damage failed, see $fault_dir/$name/damage.log"
    failed=$((failed + 1))
  fi
done
expect feed_through "no combinational arc axil_rst_n -> axil_wready" \
  python3 scripts/check_views.py --views "$fault_dir/feed_through" --lib-dir "$LIB_DIR" --only liberty
expect corner_leak "not ordered FF < TT < SS" \
  python3 scripts/check_views.py --views "$fault_dir/corner_leak" --lib-dir "$LIB_DIR" --only liberty
expect lef_straps "VDD has no POWER pin on M9" \
  python3 scripts/check_views.py --views "$fault_dir/lef_straps" --lib-dir "$LIB_DIR" --only lef
expect lef_pin_blocked "mac_valid on M4 lies under an obstruction" \
  python3 scripts/check_views.py --views "$fault_dir/lef_pin_blocked" --lib-dir "$LIB_DIR" --only lef
expect lef_strap_blocked "VDD on M9 lies under an obstruction" \
  python3 scripts/check_views.py --views "$fault_dir/lef_strap_blocked" --lib-dir "$LIB_DIR" --only lef
expect sdc_unmatched "mac_valid_typo" \
  python3 scripts/check_views.py --views "$fault_dir/sdc_unmatched" --lib-dir "$LIB_DIR" --only sdc --modes func
expect netlist_physical "1 physical-only cells" \
  python3 scripts/check_views.py --views "$fault_dir/netlist_physical" --lib-dir "$LIB_DIR" --only netlist

# a chain report whose chain 3 has two flops swapped against the layout
name=scan_report
rm -rf "$fault_dir/$name" && mkdir -p "$fault_dir/$name"
sed -f "$cases_dir/views_scan_report.sed" "$BUILD_DIR/reports/scan_chains.txt" > "$fault_dir/$name/scan_chains.txt"
expect $name "chain 3 position 10 is" env VIEW_DB="$BUILD_DIR/7_eco.odb" CHAIN_FILE="$fault_dir/$name/scan_chains.txt" \
  SCAN_JSON="$fault_dir/$name/scan.json" SCAN_SUMMARY="$fault_dir/$name/scan.txt" LIB_DIR="$LIB_DIR" \
  openroad -exit -no_init -threads 1 scripts/scan_description.tcl

# a bench run of the march that failed
name=mbist_bench
mkdir -p "$fault_dir/$name"
expect $name "did not pass" python3 scripts/mbist_description.py --netlist "$VIEW_DIR/rre.v" \
  --bench-log "$cases_dir/views_mbist_failed_bench.log" --json "$fault_dir/$name/mbist.json" \
  --summary "$fault_dir/$name/mbist.txt"

# a layout figure missing for a clock-to-output arc of the model
name=model_figures
mkdir -p "$fault_dir/$name"
grep -v '^dec_valid ' "$VIEW_DIR/rre_SS_ports.txt" > "$fault_dir/$name/ports.txt"
expect $name "on dec_valid from clk, the layout no clock_to_output_max figure" python3 scripts/calibrate_timing_model.py \
  --raw "$VIEW_DIR/rre_SS_raw.lib" --figures "$fault_dir/$name/ports.txt" --sdc flow/sdc/ports.sdc \
  --out "$fault_dir/$name/rre_SS.lib" --early-out "$fault_dir/$name/rre_SS_early.lib"

# damaged models against sign-off at SS, from the flat figures of make views-timing
compare() {
  local name=$1 text=$2
  if [ ! -f "$VIEW_DIR/timing/flat_SS.txt" ]; then
    echo "case $name: no flat figures in $VIEW_DIR/timing, run make views-timing first"
    failed=$((failed + 1))
  elif ! damage $name; then
    echo "case $name: damage failed, see $fault_dir/$name/damage.log"
    failed=$((failed + 1))
  else
    mkdir -p "$fault_dir/$name/work"
    cp "$VIEW_DIR/timing/flat_SS.txt" "$fault_dir/$name/work/"
    expect $name "$text" python3 scripts/compare_timing_model.py --views "$fault_dir/$name" --signoff "$VIEW_SIGNOFF" \
      --db "$BUILD_DIR/7_eco.odb" --lib-dir "$LIB_DIR" --work "$fault_dir/$name/work" \
      --report "$fault_dir/$name/timing_model.txt" --corners SS --tolerance-ps "$VIEW_TOLERANCE_PS" --reuse
  fi
}

# a late model 50 ps optimistic at every input
compare model_shifted "optimistic by more than"

# an early model whose shortest clk to dec_valid is 30 ps too long, and one that asks 30 ps less hold of mac_valid
compare model_early_output "SS dec_valid hold: model"
compare model_early_input "SS mac_valid hold: model"

# a port without its pin shape
name=pin_shape
rm -rf "$fault_dir/$name" && mkdir -p "$fault_dir/$name"
if FAULT_SOURCE="$BUILD_DIR/7_eco.odb" FAULT_DB="$fault_dir/$name/damaged.odb" \
  openroad -exit -no_init -threads 1 "$cases_dir/damage_views.tcl" > "$fault_dir/$name/damage.log" 2>&1; then
  expect $name "mac_valid has no pin shape" env VIEW_DB="$fault_dir/$name/damaged.odb" \
    PIN_CSV="$fault_dir/$name/pins.csv" PIN_SUMMARY="$fault_dir/$name/pins.txt" \
    openroad -exit -no_init -threads 1 scripts/pin_order.tcl
  rm -f "$fault_dir/$name/damaged.odb"
else
  echo "case $name: damage failed, see $fault_dir/$name/damage.log"
  failed=$((failed + 1))
fi

echo "view faults: $passed caught, $failed missed"
[ $failed -eq 0 ]
