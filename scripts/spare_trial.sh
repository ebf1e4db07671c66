#!/bin/bash
# Spare cell trial

set -u

start=${1:-build/crochet_rsq/final.def}
out=build/spare_trial
design_dir=${DESIGN_DIR:-build/crochet_rsq}
threads=${THREADS:-4}
rules=${PLATFORM_DIR:-$FLOW_HOME/platforms/sky130hd}/rcx_patterns.rules
views=$design_dir/views

fail() {
  echo "FAIL spare_trial: $*"
  exit 1
}

test -f "$start" || fail "no routed layout at $start"
rm -rf $out
mkdir -p $out

# Reconnect a spare inverter and a spare flop
echo "editing the connections of $start"
python3 scripts/spare_trial.py edit --start "$start" --out $out/edited.def --nets $out/nets.txt \
  --summary $out/summary.txt || fail "the edit stopped"
value() {
  awk -v key=$1 '$1 == key {print $2}' $out/summary.txt
}
group=$(value flop | sed 's/^spare_\([0-9]*\)_.*/\1/')

# Route the touched nets with every other net held
echo "routing $(wc -l < $out/nets.txt) nets"
${MAKE:-make} --no-print-directory held_route DESIGN_DIR=$design_dir THREADS=$threads \
  METAL_DEF=$out/edited.def METAL_NETS=$out/nets.txt METAL_DIR=$out/metal || fail "held_route stopped"
spliced=$out/metal/spliced.def
test -f $spliced || fail "held_route wrote no $spliced"

# Move a spare gate by one site for the variant that must fail
python3 scripts/spare_trial.py move --start $spliced --out $out/moved.def --cell spare_${group}_xor2_1_0 \
  || fail "the variant could not be written"

# Write the sign-off configurations
# Every listed layer that the change touches fails the check. The router
# uses met1 to met4 and their vias and lands on the pins' old contacts, so
# li1, mcon and the layers above met4 must stay as they were.
write_config() {
  cat > $out/$1.toml <<EOF
include = ["signoff/crochet_rsq.limits.toml", "signoff/crochet_rsq_common.toml"]
design = "design.json"

[files]
def = "$2"

[frozen]
start = "$start"
keep = ["base_layers", "placement", "ports", "pins", "outline", "clock_tree"]
layers = ["li1", "mcon", "via4", "met5"]
reason = "$3"
EOF
}
write_config trial $spliced "spare cell trial: $(value inverter) and $(value flop) reconnected in metal alone"
write_config moved $out/moved.def "spare cell trial with spare_${group}_xor2_1_0 moved by one site, which must fail"

# Check what stayed frozen
echo "checking the trial layout against $start"
signoff run $out/trial.toml --only frozen --out $out/signoff -v > $out/signoff.log 2>&1
trial_status=$?
grep -h "frozen\|pass \|fail \|error \|figures" $out/signoff.log
echo "checking the variant with a moved cell"
signoff run $out/moved.toml --only frozen --out $out/signoff_moved -v > $out/signoff_moved.log 2>&1
moved_status=$?
grep -h "frozen\|fail \|error " $out/signoff_moved.log

# Time the source register and the spare flop before and after
echo "timing the start and the trial layout"
for layout in start trial; do
  def=$([ $layout = start ] && echo "$start" || echo $spliced)
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    DEF=$def CORNER=$corner SOURCE="$(value register)" FLOP=$(value flop) RULES=$rules \
      LEFS="$(ls $views/sky130_sram_*.lef | tr '\n' ' ')" LIBS="$(ls $views/sky130_sram_*.lib | tr '\n' ' ')" \
      ${TIMER_RUN:-openroad -no_init -no_splash -exit} -threads 1 scripts/spare_trial_timing.tcl \
      > $out/timing_${layout}_$corner.log 2>&1 &
    while [ $(jobs -r | wc -l) -ge $threads ]; do
      wait -n
    done
  done
done
wait
status=0
for log in $out/timing_*.log; do
  grep -q "design -\?[0-9]" $log || { tail -n 5 $log; echo "FAIL spare_trial: no slack in $log"; status=1; }
done
[ $status -eq 0 ] || exit 1
python3 - $out <<'EOF' || status=1
import sys
out = sys.argv[1]
slack = {}
for layout in ("start", "trial"):
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        for line in open("%s/timing_%s_%s.log" % (out, layout, corner)):
            words = line.split()
            if len(words) == 4 and words[0] in ("setup", "hold") and words[1] == corner:
                slack[(layout, words[0], words[2])] = words[3]
print("%-6s %-9s %9s %9s" % ("check", "pin", "start", "trial"))
failed = []
for check in ("setup", "hold"):
    for pin in ("source_q", "flop_d", "design"):
        before = slack.get(("start", check, pin))
        after = slack.get(("trial", check, pin))
        print("%-6s %-9s %9s %9s" % (check, pin, before, after))
        if after in (None, "none"):
            failed.append("no %s slack at %s" % (check, pin))
        elif pin == "design":
            if before in (None, "none") or float(after) < float(before) - 0.001:
                failed.append("%s of the whole layout got worse" % check)
        elif float(after) < 0:
            failed.append("negative %s slack at %s" % (check, pin))
if failed:
    print("FAIL spare_trial timing: " + ", ".join(failed))
    sys.exit(1)
print("PASS spare_trial timing: no negative slack at the trial's pins, and the layout's worst slack is no worse")
EOF

# Judge the two runs
if [ $trial_status -ne 0 ] || ! grep -q "^PASS *frozen" $out/signoff.log; then
  echo "FAIL spare_trial: the trial layout fails the frozen check"
  status=1
fi
if [ $moved_status -eq 0 ] || ! grep -q "fail base_layers" $out/signoff_moved.log; then
  echo "FAIL spare_trial: the moved cell was not caught by base_layers"
  status=1
fi
[ $status -eq 0 ] && echo "PASS spare_trial: $(value inverter) and $(value flop) reconnected in metal alone"
exit $status
