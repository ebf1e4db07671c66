#!/bin/sh
# Clock gating check on good and bad inputs
set -u
netlist=${CLOCK_GATING_NETLIST:-build/crochet_rsq/final.v}
work=${CLOCK_GATING_DIR:-build/own/clock_gating/test}
reasons=${CLOCK_GATING_REASONS:-doc/clock_gating_reasons.txt}
python=${PYTHON:-python3}
make=${MAKE:-make}
mkdir -p $work

fail() {
  echo "TEST FAIL: $1"
  exit 1
}

# Run the check on a netlist: name, netlist, reasons
check() {
  $make --no-print-directory clock_gating CLOCK_GATING_NETLIST=$2 CLOCK_GATING_DIR=$work/$1 \
    CLOCK_GATING_REASONS=$3 > $work/$1.out 2>&1
}

# Judge the first run again with other inputs: name, reasons, log
evaluate() {
  $python scripts/clock_gating.py --structure $work/real/structure.json --log $3 --status 0 \
    --reasons $2 --report $work/$1.rpt > $work/$1.out 2>&1
}

# Expect a failure whose line matches a pattern: name, pattern
expect_fail() {
  grep -q "$2" $work/$1.out || fail "$1 did not fail with '$2', see $work/$1.out"
  grep "^FAIL clock_gating" $work/$1.out | head -1
}

echo "checking $netlist with $reasons"
check real $netlist $reasons || fail "the netlist as built failed, see $work/real.out"
grep -q "^PASS clock_gating" $work/real.out || fail "no PASS line, see $work/real.out"
for heading in "Domains" "Gates of the core domain" "SRAM clock pins" "Ungated groups of 8 or more registers" "Reasons"; do
  grep -q "^$heading\$" $work/real/clock_gating.rpt || fail "the report has no section '$heading'"
done
grep "^PASS clock_gating" $work/real.out

echo "dropping the first reason"
awk '!done && /^(registers|enable) / { done = 1; next } { print }' $reasons > $work/one_less.txt
evaluate one_less $work/one_less.txt $work/real/workload.log && fail "the check passed with a reason missing"
expect_fail one_less "^FAIL clock_gating: the ungated group on .* has no reason"

echo "adding a reason that matches no group"
{ cat $reasons; echo "registers u_nowhere.* A group that the netlist does not have."; } > $work/stale.txt
evaluate stale $work/stale.txt $work/real/workload.log && fail "the check passed with a stale reason"
expect_fail stale "^FAIL clock_gating: .*u_nowhere.\* matches no ungated group"

echo "adding a line without a reason"
{ cat $reasons; echo "registers u_lane_writer.bank_write_*"; } > $work/bare.txt
evaluate bare $work/bare.txt $work/real/workload.log && fail "the check passed a line without a reason"
expect_fail bare "^FAIL clock_gating: .*expected 'registers PATTERNS REASON'"

echo "cutting the log before the probe's counts end"
grep -v "^GATING end" $work/real/workload.log > $work/cut.log
evaluate cut $reasons $work/cut.log && fail "the check passed a cut log"
expect_fail cut "^FAIL clock_gating: the probe's counts are incomplete"

echo "failing the workload in the log"
sed 's/^BENCH PASS/BENCH FAIL/' $work/real/workload.log > $work/bench_fail.log
evaluate bench_fail $reasons $work/bench_fail.log && fail "the check passed a failed workload"
expect_fail bench_fail "^FAIL clock_gating: the workload did not pass"

echo "checking a missing netlist"
check missing $work/no_such_netlist.v $reasons && fail "the check passed without a netlist"
expect_fail missing "^FAIL clock_gating: .* is missing"

# Replace a gate by enables
# Its registers become sedfxtp cells on the gate's own clock with the gate's
# enable on DE, which keeps the logic and leaves a new ungated group.
echo "replacing one core gate by register enables"
$python - $netlist $work/real/structure.json $work/ungated.v > $work/ungate.out 2>&1 <<'EOF' || fail "could not write the netlist copy, see $work/ungate.out"
import json
import re
import sys
sys.path.insert(0, "scripts")
from clock_gating_probe import Netlist

source, structure_path, copy = sys.argv[1:]
structure = json.load(open(structure_path))
cells = {}
for name, gate in structure["gates"].items():
    cells.setdefault(gate["base"], []).append(name)
flops = {}
for register in structure["registers"]:
    if register["source"][0] == "gate":
        flops.setdefault(register["source"][1], []).append(register["cell"])
for base, names in sorted(cells.items()):
    gates = [structure["gates"][name] for name in names]
    kinds = {cell.rsplit("_", 1)[0] for name in names for cell in flops.get(name, [])}
    if (all(gate["source"][0] == "root" and gate["domain"] == "core" and not gate["gates"]
            and not gate["sram_pins"] for gate in gates) and sum(gate["registers"] for gate in gates) >= 8
            and kinds == {"sky130_fd_sc_hd__sdfxtp"}):
        break
else:
    sys.exit("no gate fits")
netlist = Netlist(source)
text = open(source).read()
total = 0
for name in names:
    clock = netlist.pin(name, "CLK")
    enable = netlist.pin(name, "GATE")
    flop = re.compile(r"sky130_fd_sc_hd__sdfxtp_\d+(\s+\S+\s*\(\s*)\.CLK\(" + re.escape(netlist.pin(name, "GCLK")) + r"\)")
    text, count = flop.subn(lambda match: f"sky130_fd_sc_hd__sedfxtp_1{match.group(1)}.CLK({clock}),\n    .DE({enable})", text)
    if count != structure["gates"][name]["registers"]:
        sys.exit(f"{name} drives {structure['gates'][name]['registers']} registers, {count} were changed")
    total += count
open(copy, "w").write(text)
print(f"{base}: {len(names)} cells, {total} registers")
EOF
cat $work/ungate.out
registers=$(sed -n 's/.* cells, \([0-9]*\) registers$/\1/p' $work/ungate.out)
check ungated $work/ungated.v $reasons && fail "the check passed a netlist with a gate replaced by enables"
grep -q "^BENCH PASS" $work/ungated/workload.log || fail "the workload failed on the netlist copy, see $work/ungated/workload.log"
expect_fail ungated "^FAIL clock_gating: the ungated group on .* ($registers core registers, .*) has no reason"

echo "TEST PASS: the check passes $netlist and fails a missing reason, a stale reason, a bare line, a cut log, a failed workload, a missing netlist and a gate replaced by enables"
