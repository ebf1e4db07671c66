# Detailed placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_design

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__*_0}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Legalize, repair slew and load, then setup at the slow corner
estimate_parasitics -placement
keep_fenced
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -case_ports
keep_fenced
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
buffer_bare_ports
keep_fenced
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_detail
write_stage 4_detail

# netlist of the placed, stitched layout for the equivalence check
write_verilog $::env(DESIGN_DIR)/placed.v
