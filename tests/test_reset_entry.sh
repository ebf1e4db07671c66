#!/bin/sh
# Reset entry check and its failing case
set -u
build=${BUILD:-build}
work=${WORK:-$build/own/tests/reset_entry}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -rf $work
mkdir -p $work

# Build the entry testbench on the clock and reset block in the given folder.
run_entry() {
  ${VERILATE:-verilator} --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reset_entry_tb \
    -DFUNCTIONAL -DUNIT_DELAY= $kit/primitives.v $kit/sky130_fd_sc_hd.v \
    $1/rsq_sync.sv $1/rsq_clock_mux.sv $1/rsq_clock_reset.sv tb/reset_entry_tb.sv \
    --Mdir $2 -o sim > $2.build.log 2>&1 || return 2
  $2/sim > $2.log 2>&1
  grep -q "^ENTRY PASS" $2.log
}

echo "checking the RTL as it stands"
run_entry rtl $work/built
status=$?
grep -h "^A \|^ERROR\|^ENTRY" $work/built.log 2>/dev/null
if [ $status -ne 0 ]; then
  echo "TEST FAIL: the RTL does not pass, see $work/built.log and $work/built.build.log"
  exit 1
fi

echo "shortening the reset tail to three stages"
cp -r rtl $work/rtl
patch -s -p1 -d $work < tests/cases/reset_tail_short.patch || {
  echo "TEST FAIL: the case does not apply to rtl/rsq_clock_reset.sv"
  exit 1
}

echo "checking the changed RTL"
run_entry $work/rtl $work/case
status=$?
if [ $status -eq 0 ]; then
  echo "TEST FAIL: the check passed a reset tail of three stages"
  exit 1
fi
if [ $status -eq 2 ] || ! grep -q "^ERROR.*expected delayed A + 6" $work/case.log; then
  echo "TEST FAIL: the check failed, but not on the retimed reset, see $work/case.log"
  exit 1
fi
grep -m 2 "^ERROR\|^ENTRY" $work/case.log
echo "TEST PASS: a reset tail of three stages fails the check"
