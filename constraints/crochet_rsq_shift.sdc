# Crochet-RSQ scan shift mode

# scan clock
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]

# propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock uncertainty
set_clock_uncertainty -setup 1.500 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

# select clk_scan at every scan clock mux
# Shift mode is defined by scan_mode high, which bypasses both dividers and
# holds the ring reset synchronizer inactive, so every flop shifts on clk_scan.
set_case_analysis 1 [get_ports scan_mode]

# shift through every chain
# The tester holds scan_en high for the whole shift, which also opens every
# clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] crochet_rsq_common.tcl]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]

# scan ports
set_input_delay {*}$scan_outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports, driven and strobed by the tester
set tester_inputs [get_ports {rst_core_n lane_data[*] lane_valid[*] lane_start[*] lane_end[*] lane_error[*] egress_tready ring_in_data[*] ring_in_valid ring_in_start}]
set tester_outputs [get_ports {egress_tdata[*] egress_tkeep[*] egress_tlast egress_tuser[*] egress_tvalid ring_out_data[*] ring_out_valid ring_out_start}]
set_input_delay {*}$scan_outside -max 20.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 20.0 $tester_outputs
set_output_delay {*}$scan_outside -min 0.0 $tester_outputs

# functional data pins
# Every flop is a scan flop, and with scan_en high none captures its D input.
# The kit's scan flops check D whatever their scan enable, so those checks
# are cut here; the scan data pins and the SRAM pins stay timed. The scan
# shift check on the routed netlist (make scan_shift_routed) shifts a pattern
# through every chain with scan_en high and compares every bit, so a flop
# that took its D input would fail it.
set_false_path -to [get_pins */D]
