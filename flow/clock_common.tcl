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
