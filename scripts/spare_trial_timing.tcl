# Slack around a spare cell trial

# Usage: openroad -no_init -exit scripts/spare_trial_timing.tcl with DEF,
# CORNER (ss_100C_1v60 or ff_n40C_1v95), SOURCE (the source register), FLOP
# (the spare flop), RULES (the extraction rules), LEFS and LIBS in the
# environment. At ss it reports setup, at ff hold, in the functional mode.

set corner $::env(CORNER)
set delay [expr {[string match ss_* $corner] ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

# Read the layout
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc constraints/crochet_rsq_func.sdc

# Extract the wires
extract_parasitics -ext_model_file $::env(RULES)
puts "extracted $::env(DEF) at $corner"

# Report the worst slack through a pin, or none
proc worst_through {pin} {
  set ends [find_timing_paths -path_delay $::delay -through [get_pins $pin] -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

proc worst_to {pin} {
  set ends [find_timing_paths -path_delay $::delay -to [get_pins $pin] -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

# Report the trial's pins and the whole layout
set source_q "$::env(SOURCE)/Q"
set flop_d "$::env(FLOP)/D"

# Take the slack at once, since a later search frees the path end
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  puts "FAIL spare_trial_timing: no $check path at $corner"
  exit 1
}
set design_slack [format %.3f [get_property $worst slack]]
puts "$check $corner source_q [worst_through $source_q]"
puts "$check $corner flop_d [worst_to $flop_d]"
puts "$check $corner design $design_slack"
