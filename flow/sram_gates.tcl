# Clock gates of the SRAM ports, each on a site at its pin

# Each SRAM clock pin has a clock gate of its own, which drives the pin
# alone. The gate is fixed here, on the row nearest the pin and outside the
# macro's halo, so that the placer fills the rows round it and the tree
# stage never moves it: the gate-moving step would put it at the middle of
# its one load, inside the macro, and legalizing would then take it hundreds
# of um from the pin. The rows beside the banks' west edges are full by then,
# and nothing drives a gate's output harder, since sdlclkp_4 is the library's
# largest gate. Every SRAM clock pin must be driven by a gate.

set sram_gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set sram_gate_gap [expr {int(0.5 * $dbu)}]
set sram_halo [expr {int(2.0 * $dbu)}]

# Placed cells and macros that a gate must not overlap
proc placed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    # Cells not yet placed have no status that the database names
    if {![catch {$inst getPlacementStatus} status] && $status in {PLACED FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc overlaps_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Nearest free place on a row for a cell whose lower left is wanted at x, y
# Rows within 40 um and shifts of up to 200 sites are tried, nearest first.
proc free_site {master x y boxes} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {40 * [$block getDbUnitsPerMicron]}]
  set near {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x - 3 * $reach && $bx0 < $x + $width + 3 * $reach && $by1 > $y - 2 * $reach && $by0 < $y + $height + 2 * $reach} {
      lappend near $box
    }
  }
  set best ""
  set best_cost 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > $reach || [$box dy] != $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set start [expr {$row_x0 + int(round(double($x - $row_x0) / $site)) * $site}]
    for {set step 0} {$step <= 400} {incr step} {
      set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      set cell_x [expr {$start + $shift}]
      set cost [expr {$dy + abs($start - $x) + abs($shift)}]
      if {$best ne "" && $cost >= $best_cost} {
        break
      }
      if {$cell_x < $row_x0 || $cell_x + $width > $row_x1} {
        continue
      }
      if {[overlaps_any $cell_x [$box yMin] [expr {$cell_x + $width}] [$box yMax] $near]} {
        continue
      }
      set best [list $cell_x [$box yMin] [$row getOrient]]
      set best_cost $cost
      break
    }
  }
  return $best
}

set sram_gates 0
set boxes [placed_boxes]
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match *lclkp* [[[$term getInst] getMaster] getName]]} {
          set gate [$term getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    $gate swapMaster $sram_gate_master
    set width [$sram_gate_master getWidth]
    set height [$sram_gate_master getHeight]

    # The pin's edge is the one nearest the pin's middle
    lassign [$iterm getAvgXY] found px py
    set edges [list \
      west [expr {$px - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $px}] \
      south [expr {$py - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $py}]]
    set edge ""
    set nearest 0
    foreach {name distance} $edges {
      if {$edge eq "" || $distance < $nearest} {
        set edge $name
        set nearest $distance
      }
    }
    set clear [expr {$sram_halo + $sram_gate_gap}]
    switch $edge {
      west  { set x [expr {[$macro_box xMin] - $clear - $width}]; set y [expr {$py - $height / 2}] }
      east  { set x [expr {[$macro_box xMax] + $clear}]; set y [expr {$py - $height / 2}] }
      south { set x [expr {$px - $width / 2}]; set y [expr {[$macro_box yMin] - $clear - $height}] }
      north { set x [expr {$px - $width / 2}]; set y [expr {[$macro_box yMax] + $clear}] }
    }
    set place [free_site $sram_gate_master $x $y $boxes]
    if {$place eq ""} {
      error "no free site for [$gate getName] at [$inst getName]/$pin"
    }
    lassign $place cell_x cell_y orient
    $gate setOrient $orient
    $gate setLocation $cell_x $cell_y
    $gate setPlacementStatus FIRM
    # A fixed gate needs no fence, and one that a fence's edge crosses
    # would fail the placement check as a member
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] removeInst $gate
    }
    lappend boxes [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]]
    set gx [expr {($cell_x + $width / 2.0) / $dbu}]
    set gy [expr {($cell_y + $height / 2.0) / $dbu}]
    puts [format "sram gate %s at %.2f %.2f, %.1f um from %s/%s on its %s edge" [$gate getName] $gx $gy \
      [expr {abs($gx - $px / double($dbu)) + abs($gy - $py / double($dbu))}] [$inst getName] $pin $edge]
    incr sram_gates
  }
}
puts "fixed $sram_gates SRAM clock gates at their pins"
