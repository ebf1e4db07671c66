#!/bin/bash
# Equivalence of a netlist with the RTL

# Usage: tools/eqcheck/run.sh NETLIST SOURCES_LIST CELL_LIB MACRO_LIB...
# CONTEXTS, if set, is passed to the reference as the netlist was built.
# EQUIV_WORK sets the work folder, EQUIV_JOB the job against the RTL and
# EQUIV_GATE_JOB the job against the folded copy.
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the run goes into the real build folder with its inputs in in/.
set -eu
netlist=$1
sources=$2
cell_lib=$3
shift 3
macro_libs=("$@")
if [ ! -s "$netlist" ]; then
  echo "no netlist at $netlist"
  exit 1
fi
job=${EQUIV_JOB:-tools/eqcheck/crochet_rsq.yaml}
gate_job=${EQUIV_GATE_JOB:-tools/eqcheck/crochet_rsq_gates.yaml}
synth=${SYNTH_OUT:-build/crochet_rsq/synth}

work=$(realpath -m "${EQUIV_WORK:-build/crochet_rsq/eqcheck}")
rm -rf "$work"
mkdir -p "$work/in"

# write the reference without the scan outputs, which the RTL ties low
echo "writing the reference from $(wc -l < "$sources") sources"
ref_args=(--lib "$cell_lib")
for lib in "${macro_libs[@]}"; do
  ref_args+=(--lib "$lib")
done
if [ -n "${CONTEXTS:-}" ]; then
  ref_args+=(-G "CONTEXTS=$CONTEXTS")
fi
gatesyn ref --top crochet_rsq "${ref_args[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $(cat "$sources") > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 1
}
awk '{print $1}' "$work/in/ref.findings" | sort | uniq -c | tr -s " " | paste -sd "," || true

# list the reads past an end, whose x the first job lets take any value
grep "SV-276" "$work/ref.log" | cut -d" " -f3- || true

# take the stitched scan outputs off a copy of the netlist
echo "copying $netlist without scan_out"
perl -0pe '
  s/(module crochet_rsq\s*\([^;]*?),\s*scan_out\s*\)/$1)/;
  s/(module crochet_rsq\s*\([^;]*?)\bscan_out\s*,\s*/$1/;
  s/^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)/$1wire$2/m;
' "$netlist" > "$work/in/net.v"
if grep -q "output *\[7:0\] *scan_out" "$work/in/net.v"; then
  echo "scan_out is still a port of the copy"
  exit 1
fi

# fold the clock gates that synthesis put behind an instantiated gate
# eqcheck takes a gate for an enable only where its clock is a clock input,
# so the RTL is proved against a copy with these gates folded into data
# enables, and the copy is proved against the netlist register by register.
python3 tools/eqcheck/fold_gates.py "$work/in/net.v" "$work/in/folded.v"

# copy the libraries and the synthesis hints
# Copy the hints folder alone: the stages folder names the same middle
# netlists, and eqcheck drops its ladder when a guide sees a name twice.
cp "$cell_lib" "$work/in/cells.lib"
for lib in "${macro_libs[@]}"; do
  cp "$lib" "$work/in/$(basename "$lib")"
done
if [ -d "$synth/hints" ]; then
  cp -r "$synth/hints" "$work/in/hints"
else
  echo "no $synth/hints, so the search goes without it"
  mkdir -p "$work/in/hints"
fi
cp "$job" "$work/job.yaml"
cp "$gate_job" "$work/gates.yaml"

echo "proving the folded copy of $netlist equal to the RTL"
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep "Verdict" run.log | cut -c1-400

echo "proving $netlist equal to its folded copy"
eqcheck --config gates.yaml > gates.log 2>&1 && gate_status=0 || gate_status=$?
grep "Verdict" gates.log | cut -c1-400

if [ "$status" -eq 0 ]; then
  status=$gate_status
fi
exit $status
