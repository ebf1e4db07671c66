# Global routing and antenna repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
read_design

set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__*_0}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Free the clock nets for antenna repair
# The tree's cells stay dont_touch, and the divider nets keep it, but the
# router cures no antenna on a dont_touch net.
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![string match u_clock_reset.*_divider [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Reduce the gcell capacity of each layer
lassign $::env(LAYER_ADJUST) met1 met2 met3 met4
set_global_routing_layer_adjustment met1 $met1
set_global_routing_layer_adjustment met2 $met2
set_global_routing_layer_adjustment met3 $met3
set_global_routing_layer_adjustment met4 $met4
set_routing_layers -signal met1-met4 -clock met3-met4

global_route -congestion_report_file $::env(DESIGN_DIR)/6_groute.congestion.rpt -allow_congestion -verbose

# Repair at global route
estimate_parasitics -global_routing
report_stage 6_groute_before_repair
repair_design -slew_margin 20 -cap_margin 20 -case_ports
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -case_ports
buffer_bare_ports
keep_fenced
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Repair antennas with margin
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(DESIGN_DIR)/6_groute.antenna.rpt

estimate_parasitics -global_routing
report_stage 6_groute
write_guides $::env(DESIGN_DIR)/6_groute.guide
write_stage 6_groute
