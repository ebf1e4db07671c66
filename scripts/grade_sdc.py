#!/usr/bin/env python3
# Speed grade constraints

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="Write a speed grade's constraints from the functional ones.")
parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
parser.add_argument("--source", default="constraints", help="folder of the functional constraints")
parser.add_argument("--out", required=True, help="folder for the grade's constraints")
args = parser.parse_args()

source = pathlib.Path(args.source)
out = pathlib.Path(args.out)
FUNCTIONAL_PERIOD = "11.659"


def fail(message):
    print(f"FAIL grade_sdc: {message}")
    sys.exit(1)


# derive the grade's figures
# Setup uncertainty stays at 3% of each clock's period, as in the functional
# mode. The divided periods are rounded as the timer prints them.
core = args.period
clocks = {"clk_core": core, "clk_half": 2 * core, "clk_quarter": 4 * core}
uncertainty = {name: round(0.03 * period, 3) for name, period in clocks.items()}
for name, period in clocks.items():
    print(f"{name}: period {period:.3f} ns, setup uncertainty {uncertainty[name]:.3f} ns")

# edits of the functional mode
# Each old line must occur exactly as often as given, so a changed source
# stops the generator instead of passing through unedited.
func_edits = [
    (f"create_clock -name clk_core -period {FUNCTIONAL_PERIOD} [get_ports clk_core]",
     f"create_clock -name clk_core -period {core:.3f} [get_ports clk_core]", 1),
    ("set_clock_uncertainty -setup 0.350 [get_clocks clk_core]",
     f"set_clock_uncertainty -setup {uncertainty['clk_core']:.3f} [get_clocks clk_core]", 1),
    ("set_clock_uncertainty -setup 0.700 [get_clocks clk_half]",
     f"set_clock_uncertainty -setup {uncertainty['clk_half']:.3f} [get_clocks clk_half]", 1),
    ("set_clock_uncertainty -setup 1.400 [get_clocks clk_quarter]",
     f"set_clock_uncertainty -setup {uncertainty['clk_quarter']:.3f} [get_clocks clk_quarter]", 1),
    (f"set_max_delay {FUNCTIONAL_PERIOD} -ignore_clock_latency -from [get_ports rst_ring_n]",
     f"set_max_delay {core:.3f} -ignore_clock_latency -from [get_ports rst_ring_n]", 1),
    (f"set_max_delay {FUNCTIONAL_PERIOD} -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]",
     f"set_max_delay {core:.3f} -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]", 1),
    (f"set_max_delay {FUNCTIONAL_PERIOD} -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]",
     f"set_max_delay {core:.3f} -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]", 1),
]

# lines that the grade keeps
# The divided clocks follow clk_core only while these stand, and the port
# budgets are the delays outside the block, which the grade does not shorten.
func_kept = [
    "  -divide_by 2 \\",
    "  -divide_by 4 \\",
    "create_clock -name clk_ring -period 40.0 [get_ports clk_ring]",
    "set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]",
    "set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_half clk_quarter clk_ring}]",
    "set_input_delay {*}$quarter_outside -max 19.0 [get_ports {lane_data[*] lane_valid[*] lane_start[*] lane_end[*] lane_error[*]}]",
    "set_output_delay {*}$core_outside -max 6.4 $egress_outputs",
    "set_input_delay {*}$core_outside -max 5.8 [get_ports egress_tready]",
    "set_input_delay {*}$core_outside -max 5.8 [get_ports rst_core_n]",
    "set_input_delay {*}$ring_outside -max 18.0 $ring_inputs",
    "set_output_delay {*}$ring_outside -max 18.0 $ring_outputs",
    "source [file join [file dirname [info script]] crochet_rsq_common.tcl]",
]
shift_kept = [
    "create_clock -name clk_scan -period 50.0 [get_ports clk_scan]",
    "set_clock_uncertainty -setup 1.500 [get_clocks clk_scan]",
    "source [file join [file dirname [info script]] crochet_rsq_common.tcl]",
]
common_kept = [
    "set_timing_derate -early -cell_delay -net_delay 0.95",
    "set_timing_derate -late -cell_delay -net_delay 1.05",
    "set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]",
    "set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */sky130_sram_*]",
]


# write one file of the grade
def generate(name, edits, kept):
    path = source / name
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().split("\n")
    stripped = [line.rstrip() for line in lines]
    for old, new, count in edits:
        found = stripped.count(old)
        if found != count:
            fail(f"{path}: expected {count} line(s) '{old}', found {found}")
        lines = [new if line.rstrip() == old else line for line in lines]
        stripped = [line.rstrip() for line in lines]
    for line in kept:
        if line not in stripped:
            fail(f"{path}: expected line '{line}' is not found")
    text = "\n".join(lines)
    if FUNCTIONAL_PERIOD in text:
        fail(f"{path}: {FUNCTIONAL_PERIOD} ns is left in a line that the generator does not edit")
    header = (f"# Generated by scripts/grade_sdc.py --period {core:.3f} from {path}; "
              "edit the generator or the source, not this file\n")
    out.mkdir(parents=True, exist_ok=True)
    (out / name).write_text(header + text)
    print(f"wrote {out / name}: {len(edits)} edits, {len(kept)} kept lines checked")


generate("crochet_rsq_func.sdc", func_edits, func_kept)
generate("crochet_rsq_shift.sdc", [], shift_kept)
generate("crochet_rsq_common.tcl", [], common_kept)
print("PASS grade_sdc")
