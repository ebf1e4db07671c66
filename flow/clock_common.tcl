# Clock network walks

set clock_domains {core half quarter ring}
set clock_pin_names {CLK clk0 clk1}

proc clock_mux {domain} {
  return [[ord::get_db_block] findInst u_clock_reset.u_${domain}_mux.u_cell]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Keep the scan clock feed from the pin to each mux as built
# Its delay cells set each tree's arrival in shift, so a repair that resizes
# or buffers the feed moves the trees apart in that mode.
proc keep_scan_feed {} {
  set port_net [[[ord::get_db_block] findBTerm clk_scan] getNet]
  foreach domain {core half quarter ring} {
    set net [[[clock_mux $domain] findITerm A1] getNet]
    while {$net ne $port_net} {
      $net setDoNotTouch 1
      set driver [driver_iterm $net]
      [$driver getInst] setDoNotTouch 1
      set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
  }
}

proc is_clock_gate {inst} {
  return [string match *lclkp* [[$inst getMaster] getName]]
}

proc is_clock_repeater {inst} {
  return [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

# Middle of a cell in microns
proc center_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Weighted middle of a list of points, each {x y}
proc middle {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Divider flops on the root of the core clock
proc divider_flops {} {
  set dividers {}
  foreach domain {half quarter} {
    set driver [driver_iterm [[[clock_mux $domain] findITerm A0] getNet]]
    lappend dividers [$driver getInst]
  }
  return $dividers
}

# Sink pins below a net, through repeaters and clock gates
# Returns a flat list of net and sink lists, one pair for each net that
# drives sinks itself. The divider flops are roots, never sinks.
proc clock_sinks {net} {
  set dividers [divider_flops]
  set result {}
  set direct {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst in $dividers} {
      continue
    }
    if {[is_clock_gate $inst]} {
      if {$pin eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend result {*}[clock_sinks $gated]
        }
      }
    } elseif {[is_clock_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend result {*}[clock_sinks $next]
      }
    } elseif {$pin in $::clock_pin_names} {
      lappend direct $iterm
    }
  }
  if {[llength $direct]} {
    lappend result $net $direct
  }
  return $result
}

# STA pin of an iterm
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Report each leaf group's arrival
proc leaf_groups {domain} {
  set groups {}
  foreach {net sinks} [clock_sinks [output_net [clock_mux $domain]]] {
    set arrivals [lmap iterm $sinks {late_arrival $iterm}]
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend groups [list $net $sinks [lindex $arrivals 0] $mean [lindex $arrivals end]]
  }
  return $groups
}

# Delay cell for a group that is early by the given time
proc pad_cell {deficit} {
  if {$deficit > 0.9} {
    return sky130_fd_sc_hd__clkdlybuf4s50_1
  } elseif {$deficit > 0.5} {
    return sky130_fd_sc_hd__clkdlybuf4s25_1
  } elseif {$deficit > 0.25} {
    return sky130_fd_sc_hd__clkdlybuf4s15_1
  }
  return sky130_fd_sc_hd__clkbuf_1
}

# Clock pin of a register or macro at one end of a crossing path
# Ports and clock gates have none.
proc crossing_clock_iterm {pin clock_name} {
  if {[get_property $pin is_port]} {
    return NULL
  }
  set inst [get_property $pin instance]
  if {[string match *lclkp* [get_property $inst ref_name]]} {
    return NULL
  }
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  foreach name $::clock_pin_names {
    set iterm [$db_inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach clock [get_property [sta_pin $iterm] clocks] {
      if {[get_name $clock] eq $clock_name} {
        return $iterm
      }
    }
  }
  return NULL
}

# Crossing register pairs whose clock arrivals differ by more than a limit
# Returns {launch capture skew} for each, with the skew as launch arrival
# less capture arrival.
proc crossing_skews {limit} {
  set pairs {}
  foreach launch {clk_core clk_half clk_quarter} {
    foreach capture {clk_core clk_half clk_quarter} {
      if {$launch eq $capture} {
        continue
      }
      foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set launch_iterm [crossing_clock_iterm [$path_end startpoint] $launch]
        set capture_iterm [crossing_clock_iterm [$path_end pin] $capture]
        if {$launch_iterm eq "NULL" || $capture_iterm eq "NULL"} {
          continue
        }
        set skew [expr {[late_arrival $launch_iterm] - [late_arrival $capture_iterm]}]
        if {abs($skew) > $limit} {
          lappend pairs [list $launch_iterm $capture_iterm $skew]
        }
      }
    }
  }
  return $pairs
}

# Delay cell nearest to a wanted delay, within the room left
# The delays are at the slow corner with the late derate, on the input of a
# leaf buffer or gate. Returns nothing where no cell comes nearer than no
# cell at all.
set pad_delays {sky130_fd_sc_hd__clkbuf_1 0.27 sky130_fd_sc_hd__clkdlybuf4s15_1 0.46 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.60 sky130_fd_sc_hd__clkdlybuf4s50_1 0.93}
proc pad_choice {wanted room} {
  set best ""
  set best_error $wanted
  foreach {cell delay} $::pad_delays {
    if {$delay <= $room && abs($delay - $wanted) < $best_error} {
      set best $cell
      set best_error [expr {abs($delay - $wanted)}]
    }
  }
  return $best
}

proc pad_delay {cell} {
  return [dict get $::pad_delays $cell]
}

# Domain of a sink, from the mux at the root of its tree
proc clock_domain_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    foreach domain $::clock_domains {
      if {$inst eq [clock_mux $domain]} {
        return $domain
      }
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Whether any of the sinks is an SRAM clock pin
proc has_macro_pin {sinks} {
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Place a clock cell at a point and move loads behind it
# Returns the new net that the cell drives.
proc insert_clock_cell {master name x y input_net loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  join_fence $inst
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# Delay a leaf group by about the wanted time, within the room left
# A delay cell goes on the input of the group's driver. Sinks on a net that
# also feeds gates or repeaters, or that the core mux drives, move behind a
# clkbuf_16 of their own instead, with a delay cell before it where the
# wanted time is longer. A delay cell never drives the sinks itself, since
# its slew on a spread group breaks the clock slew limit. Returns the nets
# whose pins changed, or nothing where no cell fits.
set clock_pad_count 0
proc pad_group {net sinks wanted room prefix} {
  set driver_inst [[driver_iterm $net] getInst]
  set shared [expr {[llength [$net getITerms]] != [llength $sinks] + 1 || $driver_inst eq [clock_mux core]}]
  if {!$shared} {
    set cell [pad_choice $wanted $room]
    set input NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$cell eq "" || $input eq "NULL" || [$input getInst] eq [clock_mux core]} {
      return {}
    }
    set upstream [$input getNet]
    lassign [center_of $driver_inst] x y
    set name $prefix[incr ::clock_pad_count]
    return [list $upstream [insert_clock_cell $cell $name $x $y $upstream [list $input]]]
  }
  set buffer_delay [pad_delay sky130_fd_sc_hd__clkbuf_1]
  if {$room < $buffer_delay || $wanted < $buffer_delay / 2.0} {
    return {}
  }
  lassign [middle [lmap iterm $sinks {center_of [$iterm getInst]}]] x y
  set name $prefix[incr ::clock_pad_count]
  set buffered [insert_clock_cell sky130_fd_sc_hd__clkbuf_16 $name $x $y $net $sinks]
  set changed [list $net $buffered]
  set cell [pad_choice [expr {$wanted - $buffer_delay}] [expr {$room - $buffer_delay}]]
  if {$cell ne ""} {
    set buffer [[driver_iterm $buffered] getInst]
    set name $prefix[incr ::clock_pad_count]
    lappend changed [insert_clock_cell $cell $name $x $y $net [list [$buffer findITerm A]]]
  }
  return $changed
}
