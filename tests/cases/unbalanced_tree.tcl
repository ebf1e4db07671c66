# Unbalanced clock tree case

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_common.tcl
read_design

# Delay one quarter branch by a chain of delay cells
# The branch's registers then arrive about 2 ns after the rest of the quarter
# tree, which the skew checks must catch.
set block [ord::get_db_block]
set branch [$block findInst clock_quarter_level1_0]
set input [$branch findITerm A]
set net [$input getNet]
$net setDoNotTouch 0
$branch setDoNotTouch 0
lassign [$branch getLocation] x y
for {set index 0} {$index < 3} {incr index} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] unbalanced_delay$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set next [odb::dbNet_create $block unbalanced_net$index]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  set net $next
}
$input disconnect
$input connect $net
# Weaken one SRAM gate and take it far from its pin
# The pin's slew then passes the 0.35 ns that the report allows.
set gate [$block findInst u_context_memory.u_port1_gate.u_cell]
$gate setDoNotTouch 0
$gate setPlacementStatus PLACED
$gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_1]
lassign [$gate getLocation] gate_x gate_y
$gate setLocation [expr {$gate_x - 600 * [$block getDbUnitsPerMicron]}] $gate_y

detailed_placement
write_db $::env(OUT)
puts "wrote $::env(OUT) with 3 delay cells ahead of clock_quarter_level1_0 and a weak SRAM gate 600 um from its pin"
