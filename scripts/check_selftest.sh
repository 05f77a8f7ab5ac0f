#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
work=${SELFTEST_WORK:-build/checks/selftest}
mkdir -p "$work"
python=${PYTHON:-python3}
openroad_python="openroad -python -exit -no_init -no_splash"
failures=0

# expect_failure NAME PATTERN COMMAND...
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "PASS $name rejected: $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    echo "FAIL $name: exit $status and no line like '$pattern', see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# bad_copy SED SOURCE TARGET, which must differ from its source
bad_copy() {
  sed -f "$1" "$2" > "$3"
  if cmp -s "$2" "$3"; then
    echo "FAIL $1 no longer changes $2"
    failures=$((failures + 1))
  fi
}

# SLVT SHARE
expect_failure vt-share '^FAIL vt_slvt_heavy' $python scripts/vt_share.py tests/cases/vt_slvt_heavy.v

# OUTLINE
# A verdict on a missing copy also starts with FAIL, so the patterns ask for the figure.
rm -f "$work/widened_channel.odb" "$work/halved_core.odb"
$openroad_python tests/cases/widen_channel.py "${TOP_ODB:-missing}" "$work/widened_channel.odb" \
  > "$work/widen_channel.log" 2>&1
expect_failure outline-channel '^FAIL channel-east  *[0-9.]* um between' \
  $openroad_python scripts/check_outline.py "${SLICE_ODB:-missing}" "$work/widened_channel.odb"
$openroad_python tests/cases/halve_core.py "${SLICE_ODB:-missing}" "$work/halved_core.odb" \
  > "$work/halve_core.log" 2>&1
expect_failure outline-utilization '^FAIL slice-utilization  *[0-9.]*% of' \
  $openroad_python scripts/check_outline.py "$work/halved_core.odb" "${TOP_ODB:-missing}"

# BUS PLAN
bad_copy tests/cases/bus_plan_overlap.sed doc/bus_plan.rst "$work/bus_plan_overlap.rst"
expect_failure bus-plan '^FAIL nw-edge .*twice: 212' \
  $python scripts/bus_plan.py --plan "$work/bus_plan_overlap.rst" --work "$work/bus_plan"
rm -f "$work/station_moved.odb" "$work/low_layer_slice.odb" "$work/low_layer_top.odb"
$openroad_python tests/cases/bus_plan_station_moved.py "${TOP_ODB:-missing}" "$work/station_moved.odb" \
  > "$work/station_moved.log" 2>&1
expect_failure bus-plan-station '^FAIL station .*station ne: [0-9]* flops, centre' \
  $python scripts/bus_plan.py --odb "$work/station_moved.odb" --work "$work/bus_plan_station"
$openroad_python tests/cases/bus_plan_low_layer.py "${SLICE_ODB:-missing}" "$work/low_layer_slice.odb" \
  "${ROUTED_TOP_ODB:-missing}" "$work/low_layer_top.odb" > "$work/low_layer.log" 2>&1
expect_failure bus-plan-slice-layer '^FAIL feedthrough-layer .*ft_edge_i\[0\] (0% on M6)' \
  $openroad_python scripts/bus_plan.py --layers "${ROUTED_TOP_ODB:-missing}" "$work/low_layer_slice.odb"
expect_failure bus-plan-top-layer '^FAIL over-slices .*crd_valid on M5' \
  $openroad_python scripts/bus_plan.py --layers "$work/low_layer_top.odb" "${SLICE_ODB:-missing}"

# NESTED MACRO DRC
# The top GDS as it is has no metal under the slices' pads on the register
# file supply bars.
expect_failure nested-macro-drc '^FAIL nested-macro-drc [0-9]* markers .*M4.W.3 [1-9]' \
  $python scripts/nested_macro_drc.py --gds "${TOP_GDS:-missing}" --without-bars --work "$work/nested_macro_drc"

# FOUR-STATE RESET RUN
bad_copy tests/cases/xprop_gate_without_reset.sed rtl/cbuf_pool.sv "$work/cbuf_pool.sv"
expect_failure xprop-gate '^FAIL u_pool.g_station\[0\].u_gate' \
  $python scripts/xprop/run_xprop.py --work "$work/xprop_gate" --swap "rtl/cbuf_pool.sv=$work/cbuf_pool.sv"
bad_copy tests/cases/xprop_valid_without_reset.sed rtl/cbuf_credit.sv "$work/cbuf_credit.sv"
expect_failure xprop-valid '^FAIL crd_valid ' \
  $python scripts/xprop/run_xprop.py --work "$work/xprop_valid" --swap "rtl/cbuf_credit.sv=$work/cbuf_credit.sv"

if [ "$failures" -eq 0 ]; then
  echo "check self-test: every check rejects its bad input"
else
  echo "check self-test: $failures failed"
fi
exit $((failures > 0))
