#!/bin/sh
# Unknown flop check against wrong lists and a reset hole
set -u
netlist=${FLOPS_NETLIST:-build/crochet_rsq/synth.v}
build=${BUILD:-build}
work=${WORK:-$build/own/tests/unknown_flops}
list=doc/unreset_flops.txt
rm -rf $work
mkdir -p $work

run_check() {
  make --no-print-directory unknown_flops BUILD=$build FLOPS_NETLIST=$1 FLOPS_LIST=$2 FLOPS_DIR=$work/$3 > $work/$3.log 2>&1
}

expect_failure() {
  if run_check $1 $2 $3; then
    echo "TEST FAIL: the check passed $4, see $work/$3.log"
    exit 1
  fi
  if ! grep -qF "$5" $work/$3.log; then
    echo "TEST FAIL: the check failed, but not with '$5', see $work/$3.log"
    exit 1
  fi
  grep -F "$5" $work/$3.log | head -1
  grep "^FAIL" $work/$3.log
}

echo "checking $netlist against $list"
if ! run_check $netlist $list as_listed; then
  echo "TEST FAIL: the netlist does not pass with the committed list, see $work/as_listed.log"
  exit 1
fi

echo "taking the ring bridge's data register off the list"
grep -v "^u_ring_node.frame_data" $list > $work/short_list.txt
expect_failure $netlist $work/short_list.txt short_list "a list without u_ring_node.frame_data" \
  "unknown and not listed: u_ring_node.frame_data[0]"

echo "listing the core reset register, which is known"
sed 's/^u_ring_node.frame_data\[\*\]$/&\nu_clock_reset.core_reset/' $list > $work/long_list.txt
expect_failure $netlist $work/long_list.txt long_list "a list with u_clock_reset.core_reset" \
  "listed but known: u_clock_reset.core_reset"

echo "synthesizing the RTL without the ticks' reset"
cp -r rtl $work/rtl
patch -s -p1 -d $work < tests/cases/tick_no_reset.patch || {
  echo "TEST FAIL: the case does not apply to rtl/rsq_clock_reset.sv"
  exit 1
}
if ! make --no-print-directory synth BUILD=$work/tick_build RTL_DIR=$work/rtl THREADS=${THREADS:-4} > $work/tick_synth.log 2>&1; then
  echo "TEST FAIL: synthesis of the changed RTL failed, see $work/tick_synth.log"
  exit 1
fi
expect_failure $work/tick_build/crochet_rsq/synth.v $list tick "a netlist whose lane counters go unknown" \
  "unknown and not listed: u_registers.g_lane[0].u_counters.counts[0]"

echo "TEST PASS: the check fails on an unlisted unknown flop, on a listed known flop and on the tick without reset"
