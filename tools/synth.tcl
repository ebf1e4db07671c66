# Synthesis of the block

# Arguments come as name=value words from the Makefile
foreach word $argv {
  lassign [split $word =] name value
  set arg($name) $value
}
set out $arg(out)
file mkdir $out

# Read the libraries, macros last so that the cells set the units
read_liberty $arg(cell_lib)
foreach lib [split $arg(macro_libs) ,] {
  read_liberty $lib
}
read_lef -tech $arg(tech_lef)

# Keep every register of the source
# The divider flops and their phase copies in u_clock_reset are equal from
# reset on; joining them would put the divided clock nets on data pins.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set sources {}
set list_file [open $arg(sources) r]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list_file
if {[info exists arg(contexts)]} {
  read_rtl -top $arg(top) -parameter CONTEXTS=$arg(contexts) {*}$sources
} else {
  read_rtl -top $arg(top) {*}$sources
}
link_design $arg(top)

# Constrain
read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

# Hold the divider outputs to the clock muxes
# Without this the tick logic reads the divider flops in place of their
# phase copies, and the divided clock nets reach data pins.
set_dont_touch [get_nets {u_clock_reset.half_divider u_clock_reset.quarter_divider}]

# Gate the clocks of enabled register groups
# gating_except lists instance patterns, separated by commas, whose
# registers keep their enable on the data side.
if {[info exists arg(gating_except)] && $arg(gating_except) ne ""} {
  set_clock_gating -cells $arg(clock_gate) -except [split $arg(gating_except) ,]
} else {
  set_clock_gating -cells $arg(clock_gate)
}

set_thread_count $arg(threads)

# Build, with the stages that the equivalence check reads
synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist $out/crochet_rsq.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results > $out/results.rpt
