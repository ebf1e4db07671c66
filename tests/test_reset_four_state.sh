#!/bin/sh
# Four-state reset check on registers without reset
set -u
build=${BUILD:-build}
work=${WORK:-$build/own/tests/reset_four_state}
rm -rf $work
mkdir -p $work

echo "checking the RTL as it stands"
if ! make --no-print-directory reset_four_state BUILD=$build RESET_DIR=$work/built > $work/built.log 2>&1; then
  echo "TEST FAIL: the RTL does not pass, see $work/built.log"
  exit 1
fi

echo "removing the reset of the egress output register"
cp -r rtl $work/rtl
patch -s -p1 -d $work < tests/cases/egress_output_no_reset.patch || {
  echo "TEST FAIL: the case does not apply to rtl/rsq_egress_output.sv"
  exit 1
}

echo "checking the changed RTL"
if make --no-print-directory reset_four_state BUILD=$build RESET_RTL_DIR=$work/rtl RESET_DIR=$work/case > $work/case.log 2>&1; then
  echo "TEST FAIL: the check passed an output register without reset"
  exit 1
fi
if ! grep -q "egress_tkeep is" $work/case.log; then
  echo "TEST FAIL: the check failed, but not on egress_tkeep, see $work/case.log"
  exit 1
fi
grep -m 3 "unknown\|egress_tkeep is\|^RESET" $work/case.log

# The RTL simulation reads an unknown tick as false, so only a netlist shows
# the lane counters going unknown.
echo "synthesizing the RTL without the ticks' reset"
mkdir -p $work/tick_source
cp -r rtl $work/tick_source/rtl
patch -s -p1 -d $work/tick_source < tests/cases/tick_no_reset.patch || {
  echo "TEST FAIL: the case does not apply to rtl/rsq_clock_reset.sv"
  exit 1
}
if ! make --no-print-directory synth BUILD=$work/tick_build RTL_DIR=$work/tick_source/rtl THREADS=${THREADS:-4} > $work/tick_synth.log 2>&1; then
  echo "TEST FAIL: synthesis of the changed RTL failed, see $work/tick_synth.log"
  exit 1
fi

echo "checking its netlist"
if make --no-print-directory reset_four_state BUILD=$build RESET_NETLIST=$work/tick_build/crochet_rsq/synth.v RESET_DIR=$work/tick > $work/tick.log 2>&1; then
  echo "TEST FAIL: the check passed a netlist whose tick has no reset"
  exit 1
fi
if ! grep -q "ring_out_data is 0X" $work/tick.log; then
  echo "TEST FAIL: the check failed, but not on the lane counter read, see $work/tick.log"
  exit 1
fi
grep -m 2 "ring_out_data is\|^RESET" $work/tick.log
echo "TEST PASS: the output register and the tick without reset fail the check"
