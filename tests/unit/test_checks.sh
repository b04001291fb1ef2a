#!/usr/bin/env bash
# The project's own checks each fail on a bad case
set -uo pipefail

cd "$(dirname "$0")/../.."
build=build/checks
cases=tests/cases/checks
mkdir -p "$build"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

# router session as the tools' include gives it
router=$(make --no-print-directory -s -f tools/tools.mk --eval 'router-command: ; @echo $(ROUTER_RUN)' router-command)
read -r -a router <<< "$router"

failures=0

# The command must exit non-zero and end its output with a line that matches the pattern.
expect_failure() {
  local label=$1 pattern=$2 log=$build/$1.log
  shift 2
  if "$@" > "$log" 2> "$log.stderr"; then
    echo "not ok  $label: passed on its bad case (see $log)"
    failures=$((failures + 1))
  elif ! tail -n 1 "$log" | grep -Eq "$pattern"; then
    echo "not ok  $label: failed, but not as expected: $(tail -n 1 "$log") (see $log)"
    failures=$((failures + 1))
  else
    echo "ok      $label: $(tail -n 1 "$log")"
  fi
}

# fan-out: 25 sinks through an inverter and two buffers, the scan input aside
INPUT=$cases/fanout_case.v TOP=fanout_case \
  expect_failure fanout '^FAIL fanout 25$' "${router[@]}" signoff/scripts/check_fanout.tcl

# stages: two adder stages of one inverter or none
INPUT=$cases/stages_case.v TOP=stages_case SDC=$cases/stages_case.sdc \
  expect_failure stages '^FAIL stages [0-9.]+%$' "${router[@]}" signoff/scripts/check_stages.tcl

# stages: a register of the edge unit that is in no stage and no listed group
INPUT=$cases/stages_unplaced_case.v TOP=stages_unplaced_case SDC=$cases/stages_case.sdc \
  expect_failure stages_unplaced '^FAIL stages unmeasured$' "${router[@]}" signoff/scripts/check_stages.tcl
if ! grep -q '^registers in no stage and no listed group: 1, such as edge_total$' "$build/stages_unplaced.log"; then
  echo "not ok  stages_unplaced: the register edge_total was not named"
  failures=$((failures + 1))
fi

# threshold voltage: two SLVT cells of three
INPUT=$cases/vt_case.v TOP=vt_case \
  expect_failure slvt '^FAIL slvt 66\.67%$' "${router[@]}" signoff/scripts/check_vt.tcl

# a database that is not there
for check in fanout:check_fanout stages:check_stages slvt:check_vt; do
  INPUT=$build/missing.odb \
    expect_failure "${check%%:*}_missing" "^FAIL ${check%%:*} unmeasured$" "${router[@]}" "signoff/scripts/${check#*:}.tcl"
done

# four-state run: the APB target's ready and error outputs lose their reset in a copy of the RTL
copy=$build/xcheck_no_reset
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"
if patch --quiet -p1 -d "$copy" < $cases/xcheck_no_reset.patch; then
  expect_failure xcheck '^FAIL xcheck [1-9][0-9]*$' \
    make --no-print-directory -f tools/xcheck.mk xcheck XCHECK_RTL="$copy/rtl" XCHECK_DIR="$copy/run"
  if ! grep -q '^unknown apb_pready' "$build/xcheck.log"; then
    echo "not ok  xcheck: apb_pready was not reported unknown"
    failures=$((failures + 1))
  fi
else
  echo "not ok  xcheck: the patch no longer applies to rtl/"
  failures=$((failures + 1))
fi

# scan shift: in a small tile netlist, chain 1 is cut and chain 2 is one flop short
expect_failure scan_shift '^FAIL scan_shift tile chains=2/4$' \
  make --no-print-directory -f tools/scan.mk scan-tile SCAN_TILE_NETLIST=$cases/scan_tile_case.v \
  SCAN_TILE_LENGTHS="3 3 3 4" SCAN_DIR=$build/scan SCAN_LOG_DIR=$build/scan
if ! grep -q '^chain 2 clk: 2 flops, not inverting, expected 3 flops, inverting$' "$build/scan_shift.log"; then
  echo "not ok  scan_shift: the short chain was not measured at 2 flops"
  failures=$((failures + 1))
fi

# flat timing runs in the open timer, with the command line of the flat-timing target
timer=$(make --no-print-directory -s -f signoff.mk --eval 'timer-command: ; @echo $(STA_RUN)' timer-command)
read -r -a timer <<< "$timer"

# flat timing: one block's register reaches the other's over a long wire at the top
TOP=flat_case TILE=flat_case_block FAR_TILES='g_block[1].u_block' CORNER=slow NETLIST=$cases/flat_case_top.v \
  SPEF=$cases/flat_case_top.spef SDC=$cases/flat_case.sdc TILE_NETLIST=$cases/flat_case_block.v \
  TILE_SPEF=$cases/flat_case_block.spef REPORT=$build/flat_case.txt \
  expect_failure flat_timing '^FAIL flat_timing slow setup -[0-9.]+ ps$' "${timer[@]}" signoff/scripts/flat_timing.tcl

# flat timing: the same without the block's parasitics
TOP=flat_case TILE=flat_case_block FAR_TILES='g_block[1].u_block' CORNER=slow NETLIST=$cases/flat_case_top.v \
  SPEF=$cases/flat_case_top.spef SDC=$cases/flat_case.sdc TILE_NETLIST=$cases/flat_case_block.v \
  TILE_SPEF=$build/missing.spef REPORT=$build/flat_missing.txt \
  expect_failure flat_timing_missing '^FAIL flat_timing slow setup unmeasured$' \
  "${timer[@]}" signoff/scripts/flat_timing.tcl

# model against netlist: the model reads bc_sel's setup 3 ps better than the netlist, past the 2 ps allowed
expect_failure compare_ports '^compare_ports case: 1 failed$' \
  python3 signoff/scripts/compare_ports.py $cases/ports_netlist.tsv $cases/ports_model.tsv --optimism 2 \
  --pessimism 15 --label case
if ! grep -q '^FAIL  case: 1 model slacks .*bc_sel setup' "$build/compare_ports.log"; then
  echo "not ok  compare_ports: bc_sel's setup was not the one reported"
  failures=$((failures + 1))
fi

# the floorplan stages' stop on constraints that match nothing: a name not found in both of the timer's forms, with
# and without "Near it: ...", and an exception left with an empty list; the stage's clean warnings must pass
MESSAGES=$cases/unmatched_bad.txt \
  expect_failure unmatched '^FAIL unmatched 3$' "${router[@]}" tests/unit/unmatched_case.tcl
if ! MESSAGES=$cases/unmatched_clean.txt "${router[@]}" tests/unit/unmatched_case.tcl > "$build/unmatched_clean.log" 2>&1; then
  echo "not ok  unmatched_clean: the stage's clean warnings were taken as unmatched (see $build/unmatched_clean.log)"
  failures=$((failures + 1))
else
  echo "ok      unmatched_clean: $(tail -n 1 "$build/unmatched_clean.log")"
fi

if [ "$failures" -gt 0 ]; then
  echo "test_checks: $failures cases did not fail as expected"
  exit 1
fi
echo "test_checks: every check failed on its bad case, as expected"
