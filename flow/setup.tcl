# Libraries, corners and derates

# Load one corner where generated clock latencies must not mix corners
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners

# Read the physical views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the timing views, SRAMs in both corners
array set corner_lib [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
foreach corner $corners {
  read_liberty -corner $corner $corner_lib($corner)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

proc read_design {} {
  if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
    set_routing_layers -signal met1-met4 -clock met3-met4
  } else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
  }
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Trace a clock pin back to the mux at the root of its tree
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {u_(core|half|quarter|ring)_mux} [$inst getName] -> domain]} {
      return $domain
    }
    set master_name [[$inst getMaster] getName]
    if {[string match *lclkp* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(dly)?(buf|inv)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Centre of a cell
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Contact and met1 stub of a spare output
# The output's li1 pin gets an mcon where a whole contact fits inside the
# pin and its pad stays clear of the rails. The stub runs 0.17 um along the
# pin, which brings the met1 to its minimum area without reaching over the
# cell's input pins. Returns the contact's centre and the stub's far end.
proc stub_shape {inst pin_name} {
  set master [$inst getMaster]
  set height [$master getHeight]
  lassign [$inst getLocation] origin_x origin_y
  set best ""
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "li1"} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {[$inst getOrient] eq "MX"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set low [expr {max($y0 + 85, 620)}]
      set high [expr {min($y1 - 85, 2100)}]
      if {$x1 - $x0 < 170 || $low > $high} {
        continue
      }
      set x [expr {(($x0 + $x1) / 2 / 5) * 5}]
      set y [expr {((($low + $high) / 2) / 5) * 5}]
      set end [expr {$y1 - $y >= $y - $y0 ? $y + 170 : $y - 170}]
      if {$end + 70 > 2340} {
        set end [expr {$y - 170}]
      } elseif {$end - 70 < 380} {
        set end [expr {$y + 170}]
      }
      set room [expr {min($y1 - $y0, $x1 - $x0)}]
      if {$best eq "" || $room > [lindex $best 0]} {
        set best [list $room $x $y $end]
      }
    }
  }
  if {$best eq ""} {
    error "no place for a contact on [$inst getName]/$pin_name"
  }
  lassign $best room x y end
  return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}] [expr {$origin_y + $end}]]
}

# Met1 boxes of a stub: the contact's pad and the wire
proc stub_boxes {via_x via_y end_y} {
  return [list [list [expr {$via_x - 145}] [expr {$via_y - 115}] [expr {$via_x + 145}] [expr {$via_y + 115}]] \
    [list [expr {$via_x - 70}] [expr {min($via_y, $end_y) - 70}] [expr {$via_x + 70}] [expr {max($via_y, $end_y) + 70}]]]
}

# Draw the spare outputs' stubs as wiring
# Until now each stub was a met1 obstruction of its shape, which kept the
# router's wires at spacing from it. The nets have one pin, so the router
# never wires them.
proc draw_spare_stubs {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set met1 [$tech findLayer met1]
  set via [$tech findVia L1M1_PR]
  set boxes {}
  set drawn 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 1 || [$net getWire] ne "NULL"} {
        continue
      }
      lassign [stub_shape $inst [[$iterm getMTerm] getName]] via_x via_y end_y
      foreach box [stub_boxes $via_x $via_y $end_y] {
        dict set boxes $box 1
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      $encoder newPath [$tech findLayer li1] ROUTED
      $encoder addPoint $via_x $via_y
      $encoder addTechVia $via
      $encoder addPoint $via_x $end_y
      $encoder end
      incr drawn
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met1 && [dict exists $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "drew $drawn spare stubs in place of $removed obstructions"
  if {$drawn == 0 || 2 * $drawn != $removed} {
    error "spare stubs and their obstructions differ in number"
  }

  # Fail on a stub left as an obstruction
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $met1} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[string match spare_* [$inst getName]] && $x > [$cell xMin] && $x < [$cell xMax] && $y > [$cell yMin] && $y < [$cell yMax]} {
        error "the stub of [$inst getName] was not drawn"
      }
    }
  }
}

proc write_stage {name} {
  set out $::env(DESIGN_DIR)/$name
  write_db $out.odb
  write_def $out.def
  puts "wrote $out.odb and $out.def"
}

# Put a new cell into the fence that it stands in
# Cells outside a fence's group are pushed out of it when legalized, so a
# tap meant for a lane would land beyond the lane's edge.
proc join_fence {inst} {
  if {[$inst getGroup] ne "NULL"} {
    return
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      continue
    }
    foreach fence [$region getBoundaries] {
      if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# Put every free cell that stands in a fence into its group
# Repair and the tree builder add cells without a group, and the legalizer
# moves such cells out of every fence, onto the nearest rows outside it.
# Those rows are the mouths of the bank channels.
proc keep_fenced {} {
  if {![llength [[ord::get_db_block] getRegions]]} {
    return
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    join_fence $inst
    if {[$inst getGroup] ne "NULL"} {
      incr joined
    }
  }
  puts "kept $joined new cells in their fences"
}

# Put a buffer between each input port and the logic behind it
# Timing repair can hang logic on a port net that buffer_ports left with one
# buffer, and every port that switches needs its own buffer.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk_core clk_ring clk_scan}} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      if {![regexp {__(buf|clkbuf|diode)_} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    if {[llength $bare]} {
      set name [string map {[ _ ] _} [$bterm getName]]_guard
      while {[$block findInst $name] ne "NULL"} {
        append name _again
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -load_pins $bare -buffer_name $name -net_name ${name}_net
      incr buffered
    }
  }
  puts "buffered $buffered ports again"
}

set_thread_count $::env(THREADS)
