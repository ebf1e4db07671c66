#!/bin/bash
# Spare reach check on broken layouts and lists
set -u
def=${1:-build/crochet_rsq/final.def}
classes=${2:-doc/spare_reach_classes.txt}
work=${3:-build/own/spare_reach/tests}
python=${PYTHON:-python3}
args=${SPARE_REACH_ARGS:?set SPARE_REACH_ARGS to the views and reaches of make spare_reach}
rm -rf $work
mkdir -p $work

check() {
  $python scripts/spare_reach.py --def $1 --classes $2 $args --report $work/$3.rpt > $work/$3.log 2>&1
}

# Run the check on one case and expect it to fail with a message
expect_failure() {
  local case=$1 layout=$2 list=$3 message=$4
  if check $layout $list $case; then
    echo "TEST FAIL: the check passed $case, see $work/$case.log"
    exit 1
  fi
  if ! grep -qF -- "$message" $work/$case.log; then
    echo "TEST FAIL: the check failed $case, but not with '$message', see $work/$case.log"
    exit 1
  fi
  grep -h "^  out of reach\|^FAIL" $work/$case.log | head -4
}

# Write a copy of the layout with a Python edit of its component lines
edit_components() {
  local out=$1 edit=$2
  $python - "$def" "$out" "$edit" <<'EOF'
import re
import sys

source, target, edit = sys.argv[1:]
inside = False
kept = []
with open(source) as design:
    lines = design.readlines()
for line in lines:
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        inside = False
    elif inside and line.lstrip().startswith("- "):
        words = line.split()
        line = eval(edit, {"re": re, "name": words[1], "master": words[2], "line": line})
        if line is None:
            continue
    kept.append(line)
with open(target, "w") as out:
    out.writelines(kept)
EOF
}

test -f $def || {
  echo "TEST FAIL: $def is missing"
  exit 1
}

echo "checking $def"
if ! check $def $classes real; then
  tail -20 $work/real.log
  echo "TEST FAIL: the layout does not pass"
  exit 1
fi
grep -h "^PASS" $work/real.log

echo "moving a register into the keep-out"
register=$(awk '/^COMPONENTS/ {inside = 1} inside && $1 == "-" && $3 ~ /__sdfxtp_/ && $2 !~ /^spare_/ {print $2; exit}' $def)
edit_components $work/moved.def "line.replace(re.search(r'\( -?\d+ -?\d+ \)', line).group(0), '( 20000 20000 )') if name == '$register' else line"
if [ -z "$register" ] || cmp -s $def $work/moved.def; then
  echo "TEST FAIL: could not move a register"
  exit 1
fi
expect_failure moved $work/moved.def $classes "out of reach: $register "

echo "removing the spare group between the keep-out and the bank column"
pocket=$(awk -v keepout=$KEEPOUT -v bank=$BANK_X '/^UNITS DISTANCE/ {unit = $4} /^COMPONENTS/ {inside = 1}
  inside && $2 ~ /^spare_[0-9]+_conb_1_0$/ && $7 > keepout * unit && $7 < bank * unit && $8 < keepout * unit {
    split($2, part, "_"); print part[2]; exit}' $def)
edit_components $work/pocket.def "None if re.match(r'spare_${pocket}_(?!.*_flop_)', name) else line"
if [ -z "$pocket" ] || cmp -s $def $work/pocket.def; then
  echo "TEST FAIL: found no spare group in the pocket"
  exit 1
fi
expect_failure pocket $work/pocket.def $classes "out of reach: u_clock_reset."

echo "leaving the bank channels out of the list"
grep -v "^bank_channel " $classes > $work/no_bank_channel.txt
expect_failure no_bank_channel $def $work/no_bank_channel.txt "out of a spare's reach and in no listed class"

echo "listing the bank channels with a gap too small for them"
sed 's/^\(bank_channel between [^ ]*\) [0-9.]*/\1 50/' $classes > $work/narrow.txt
expect_failure narrow $def $work/narrow.txt "face each other across"

echo "removing every register and clock gate"
edit_components $work/no_registers.def "None if re.search(r'__(s?df|sedf|dl|s?dlclkp|edf)', master) and not name.startswith('spare_') else line"
expect_failure no_registers $work/no_registers.def $classes "holds no register or clock gate"

echo "cutting the layout inside its components"
awk '/^COMPONENTS/ {inside = 1} {print} inside && ++count > 200 {exit}' $def > $work/cut.def
expect_failure cut $work/cut.def $classes "has no END COMPONENTS"

echo "removing the class list"
expect_failure absent $def $work/absent.txt "absent.txt is missing"

echo "TEST PASS: the layout passes, and each broken case fails"
