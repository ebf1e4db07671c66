#!/bin/sh
# Clock report on an unbalanced tree
set -u
work=$DESIGN_DIR/test_clock_report
mkdir -p $work
cts=$DESIGN_DIR/5_cts.odb

echo "writing the unbalanced case"
STAGE_INPUT=$cts OUT=$work/unbalanced.odb CORNERS=slow $PNR_RUN tests/cases/unbalanced_tree.tcl > $work/case.log 2>&1 || {
  echo "TEST FAIL: could not write the unbalanced case, see $work/case.log"
  exit 1
}

echo "reporting the tree as built"
STAGE_INPUT=$cts CORNERS=slow CLOCK_REPORT=test_clock_report/built $PNR_RUN flow/clock_report.tcl > $work/built.log 2>&1
if ! grep -q "^PASS quarter skew" $work/built.log; then
  echo "TEST FAIL: the built tree's quarter skew does not pass, see $work/built.log"
  exit 1
fi

echo "reporting the unbalanced case"
if STAGE_INPUT=$work/unbalanced.odb CORNERS=slow CLOCK_REPORT=test_clock_report/unbalanced $PNR_RUN flow/clock_report.tcl > $work/unbalanced.log 2>&1; then
  echo "TEST FAIL: the report passed an unbalanced tree"
  exit 1
fi
if ! grep -q "^FAIL quarter skew" $work/unbalanced.log; then
  echo "TEST FAIL: the report failed, but not on the quarter skew, see $work/unbalanced.log"
  exit 1
fi
if ! grep -q "^FAIL u_context_memory.u_macro/clk1 slew" $work/unbalanced.log; then
  echo "TEST FAIL: the report passed the slow SRAM clock pin, see $work/unbalanced.log"
  exit 1
fi
if ! grep -q "^PASS u_context_memory.u_macro/clk1 slew" $work/built.log; then
  echo "TEST FAIL: the built tree's SRAM clock pin does not pass, see $work/built.log"
  exit 1
fi
grep "quarter skew\|^quarter\|u_context_memory.u_macro/clk1 slew" $work/built.log $work/unbalanced.log
echo "TEST PASS: the report fails the unbalanced tree on its quarter skew and the slow SRAM pin on its slew"
