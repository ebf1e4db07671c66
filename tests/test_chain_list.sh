#!/bin/bash
# Chain list check on broken lists
set -u
def=${1:-build/crochet_rsq/final.def}
chains=${2:-build/crochet_rsq/scan_chains.txt}
lef=${3:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef}
work=build/own/tests/chain_list
rm -rf $work
mkdir -p $work

# Run the check on one list and expect it to fail with a message
expect_failure() {
  local case=$1 list=$2 message=$3
  if python3 scripts/check_chain_list.py --def $def --chains $list --lef $lef > $work/$case.log 2>&1; then
    echo "TEST FAIL: the check passed $list, see $work/$case.log"
    exit 1
  fi
  if ! grep -qF -- "$message" $work/$case.log; then
    echo "TEST FAIL: the check failed $list, but not with '$message', see $work/$case.log"
    exit 1
  fi
  grep -h "^  \|^FAIL" $work/$case.log
}

cp $chains $work/scan_chains.txt || {
  echo "TEST FAIL: $chains is missing"
  exit 1
}

echo "checking $chains against $def"
if ! python3 scripts/check_chain_list.py --def $def --chains $work/scan_chains.txt --lef $lef > $work/real.log 2>&1; then
  cat $work/real.log
  echo "TEST FAIL: the real chain list does not pass"
  exit 1
fi
grep -h "^PASS" $work/real.log

echo "leaving the first flop of chain 2 out"
left_out=$(awk '/^chain 2 / {found = 1; next} found {print $1; exit}' $work/scan_chains.txt)
awk '/^chain 2 / {$NF -= 1; print; skip = 1; next} skip {skip = 0; next} {print}' $work/scan_chains.txt > $work/left_out.txt
if [ -z "$left_out" ] || [ $(($(wc -l < $work/scan_chains.txt) - 1)) -ne "$(wc -l < $work/left_out.txt)" ]; then
  echo "TEST FAIL: could not write the list with a flop left out"
  exit 1
fi
expect_failure left_out $work/left_out.txt "missing from the list: $left_out "

echo "listing a tap cell in place of the first flop of chain 2"
tap=$(awk '$1 == "-" && $3 ~ /tapvpwrvgnd/ {print $2; exit}' $def)
awk -v tap="$tap" '/^chain 2 / {print; swap = 1; next} swap {print "  " tap; swap = 0; next} {print}' $work/scan_chains.txt > $work/foreign.txt
if [ -z "$tap" ] || ! grep -qF "  $tap" $work/foreign.txt; then
  echo "TEST FAIL: could not write the list with a tap cell"
  exit 1
fi
expect_failure foreign $work/foreign.txt "listed but not a scan flop: $tap "

echo "cutting the list inside a chain header"
head -c 30 $work/scan_chains.txt > $work/cut.txt
expect_failure cut $work/cut.txt "unreadable line"

echo "removing the list"
expect_failure absent $work/absent.txt "absent.txt is missing"

echo "TEST PASS: the real list passes, and each broken list fails"
