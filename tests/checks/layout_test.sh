#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=${1:-$root/build/checks_layout/selftest}
lane=$root/build/flow/csi_mac_lane
top=$root/build/flow/whistler_csi
odb_python="openroad -no_init -exit -threads 4 -python"
failed=0

for file in $lane/6_final.odb $lane/4_cts.odb $lane/2_floorplan.odb $top/4_cts.odb $top/2_floorplan.odb; do
  if [[ ! -f $file ]]; then
    echo "layout test: FAIL $file is missing"
    exit 1
  fi
done

# SCRATCH PROJECT
# The check reads the settings, the limits and the pin-order record from the folder it runs in. The record here is
# written from the top's clock-tree database, which stands in for its final one.
rm -rf "$scratch"
mkdir -p "$scratch"/{lane,lane_unrouted,top,doc,reports}
ln -s "$root/flow" "$root/signoff" "$scratch/"
ln -s "$lane/2_floorplan.odb" "$scratch/lane/2_floorplan.odb"
ln -s "$lane/2_floorplan.odb" "$scratch/lane_unrouted/2_floorplan.odb"
ln -s "$lane/4_cts.odb" "$scratch/lane_unrouted/6_final.odb"
ln -s "$top/2_floorplan.odb" "$scratch/top/2_floorplan.odb"
cd "$scratch" || exit 1
$odb_python "$root/scripts/pin_order.py" "$top/4_cts.odb" doc/pin_order.csv > reports/record.log 2>&1 || {
  echo "layout test: FAIL the record could not be written"
  exit 1
}

mutate() {
  $odb_python "$root/tests/checks/layout_mutate.py" "$@" >> reports/mutate.log 2>&1 || {
    echo "layout test: FAIL could not build ${*: -1}"
    exit 1
  }
}

# CASE: name, database, wanted exit (pass or fail), then figures with the verdict each must show
run_case() {
  local name=$1 database=$2 wanted=$3
  shift 3
  local log=reports/$name.log status=pass problem=""
  $odb_python "$root/scripts/check_layout.py" "$database" "reports/$name" > "$log" 2>&1 || status=fail
  [[ $status == "$wanted" ]] || problem="the check gave $status"
  for expected in "$@"; do
    local figure=${expected% *} verdict=${expected#* }
    grep -Eq "^layout: $figure +.* $verdict\$" "$log" || problem="$problem, $figure is not $verdict"
  done
  if [[ -n $problem ]]; then
    echo "layout test: FAIL $name: ${problem#, } (see $scratch/$log)"
    failed=1
  else
    echo "layout test: $name: $status as expected"
  fi
}

# LANE
run_case lane_final "$lane/6_final.odb" pass \
  "hold_buffer_area_pct PASS" "slvt_cells_pct PASS" "starting_utilization_pct PASS" "signal_layers PASS"

mutate slvt "$lane/6_final.odb" lane/slvt.odb
run_case lane_slvt lane/slvt.odb fail "slvt_cells_pct FAIL" "hold_buffer_area_pct PASS"

mutate hold "$lane/6_final.odb" lane/hold.odb
run_case lane_hold lane/hold.odb fail "hold_buffer_area_pct FAIL" "slvt_cells_pct PASS"

mutate reroute M6 "$lane/6_final.odb" lane/above.odb
run_case lane_above lane/above.odb fail "signal_layers FAIL"

mutate reroute M1 "$lane/6_final.odb" lane/below.odb
run_case lane_below lane/below.odb fail "signal_layers FAIL"

run_case lane_unrouted lane_unrouted/6_final.odb fail "signal_layers FAIL" "hold_buffer_area_pct PASS"

# TOP
ln -s "$top/4_cts.odb" top/4_cts.odb
run_case top_cts top/4_cts.odb fail \
  "hold_buffer_area_pct PASS" "slvt_cells_pct PASS" "pin_faults PASS" "pin_order_changes PASS" "lane_crossings PASS" \
  "signal_layers FAIL" "supply_top_layers PASS"

mutate cross M4 "$top/4_cts.odb" top/cross.odb
run_case top_cross top/cross.odb fail "lane_crossings FAIL" "pin_order_changes PASS"

mutate swap "srs_data[4]" "srs_data[6]" "$top/4_cts.odb" top/swap.odb
run_case top_swap top/swap.odb fail "pin_order_changes FAIL" "pin_faults FAIL"

mutate nudge "res_data[5]" 48 "$top/4_cts.odb" top/nudge.odb
run_case top_nudge top/nudge.odb fail "pin_order_changes FAIL" "pin_faults PASS"

head -n 100 doc/pin_order.csv > doc/short.csv
echo "srs,x,srs_data[255],1.0,0.0,M5,south" >> doc/short.csv
mv doc/short.csv doc/pin_order.csv
run_case top_bad_record top/4_cts.odb fail
grep -q "FAIL cannot read line" reports/top_bad_record.log || {
  echo "layout test: FAIL top_bad_record: no line names the unreadable record"
  failed=1
}

rm doc/pin_order.csv
run_case top_no_record top/4_cts.odb fail
grep -q "FAIL cannot read the pin-order record" reports/top_no_record.log || {
  echo "layout test: FAIL top_no_record: no line names the missing record"
  failed=1
}

if (( failed )); then
  echo "layout test: FAIL"
  exit 1
fi
echo "layout test: all cases behaved"
