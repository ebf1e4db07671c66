# Floorplan

source $::env(FLOW_DIR)/setup.tcl
read_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Set the outline
# The outline is fixed at RTL freeze and derived in the specification
# (Floorplan), so the synthesized area no longer sizes it.
set die_area $::env(DIE_AREA)
set core_area $::env(CORE_AREA)
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
set keepout $::env(KEEPOUT)
puts [format "cells %.0f um2, macros %.0f um2, die %s x %s um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site unithd -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/keepout.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/taps.tcl
source $::env(FLOW_DIR)/sram_gates.tcl
source $::env(FLOW_DIR)/power.tcl

# Report the utilization as the floorplan defines it
# Cells and macros count against the core less the keep-out.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set final_util [expr {($cell_area + $macro_area) / ($core_um2 - $keepout * $keepout)}]
set report [open $::env(DESIGN_DIR)/floorplan.rpt w]
puts $report [format "die_width_um %.2f" [expr {double([$die dx]) / $dbu}]]
puts $report [format "die_height_um %.2f" [expr {double([$die dy]) / $dbu}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_um2]
puts $report [format "utilization %.4f" $final_util]
close $report
puts [format "utilization %.4f of core less keep-out, target %s" $final_util $::env(UTILIZATION)]

write_stage 1_floorplan
