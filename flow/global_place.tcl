# Global placement and scan stitching

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
read_design

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__*_0}

# Keep the divider outputs from repair and the timing-driven placer
# The clock tree stage finds each divider flop on its clock mux input. The
# hold is lifted while the spares and the scan chains are wired.
proc keep_dividers {keep} {
  foreach domain {half quarter} {
    [[[[ord::get_db_block] findInst u_clock_reset.u_${domain}_mux.u_cell] findITerm A0] getNet] setDoNotTouch $keep
  }
}
keep_dividers 1

# Keep tie cells off their neighbours (npc.2)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep the driver rows of the write channels free
# Global placement would fill them with lane writer logic. Blockages made
# at the floorplan would have cost them their rows when the taps went in.
set block [ord::get_db_block]
set band_blockages {}
foreach row [$block getRows] {
  if {[string match *_drivers [$row getName]]} {
    set box [$row getBBox]
    lappend band_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Place for timing at the slow corner
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Make the spare cells among the first placement
keep_dividers 0
source $::env(FLOW_DIR)/spares.tcl

# Stitch the chains by the first placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffer every port that switches
# buffer_ports leaves out the inputs under case analysis, so the scan
# controls get theirs by name.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_port
}

# A chain may end on a divider flop, whose scan output then has its port
# buffer before the hold returns.
keep_dividers 1

# Place again from here with the chain wires
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Add spares where registers have left the reach
source $::env(FLOW_DIR)/spare_topup.tcl

# Repeat the select wire to the core clock muxes
# The muxes stand at the far corner from the scan_mode pin, and repair
# leaves the constant net behind the port buffer as it is, so the wire is
# split by hand at the muxes and halfway there.
set core_mux [$block findInst u_clock_reset.u_core_mux.u_cell]
set ring_mux [$block findInst u_clock_reset.u_ring_mux.u_cell]
lassign [inst_xy $core_mux] mux_x mux_y
lassign [inst_xy $ring_mux] ring_x ring_y
set far [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name scan_mode_far -net_name scan_mode_far \
  -load_pins [lmap domain {core half quarter} {get_pins u_clock_reset.u_${domain}_mux.u_cell/S}] \
  -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu + 10.0}]]]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name scan_mode_middle -net_name scan_mode_middle \
  -load_pins [get_pins [get_full_name $far]/A] \
  -location [list [expr {($mux_x + $ring_x) / 2.0 / $dbu}] [expr {($mux_y + $ring_y) / 2.0 / $dbu}]]

# Open the driver rows of the write channels
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# Drive each bank pin in a write channel from beside it
# The pins lie up to 300 um into a channel without other rows, so a driver
# outside it leaves them far over the SRAM slew limit, and repair buffers
# pile up at the channel mouths, where the nets between the lane writer and
# the core logic pass. The drivers are kept from repair, which would
# otherwise remove them and buffer the nets again from outside.
set band_rows {}
foreach row [$block getRows] {
  if {[string match *_drivers [$row getName]]} {
    lappend band_rows [$row getBBox]
  }
}
set driver_group [$block findGroup bank_pin_drivers]
set drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach box $band_rows {
      set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$pin_x >= [$box xMin] && $pin_x <= [$box xMax] && $gap < 12 * $dbu && ($nearest eq "" || $gap < [lindex $nearest 0])} {
        set nearest [list $gap [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set pin_name [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin_name] \
      -buffer_name bank_pin_driver -net_name bank_pin_driver \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double([lindex $nearest 1]) / $dbu}]]]
    set driver_inst [$block findInst [get_full_name $driver]]
    $driver_group addInst $driver_inst
    $driver_inst setDoNotTouch 1
    incr drivers
  }
}
puts "placed $drivers drivers beside the bank pins in the write channels"

# Buffer long and high-fanout nets
# scan_en is held by case analysis in the functional constraints, so it gets
# its buffer tree only with -case_ports.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -case_ports

report_stage 3_place
write_stage 3_place
