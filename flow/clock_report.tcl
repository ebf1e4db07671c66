# Clock tree report

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_common.tcl
set ::clock_tree_built 1
read_design
set block [ord::get_db_block]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Targets at ss from the clk_core pin, in ns
array set insertion_limit {core 3.5 half 4.0 quarter 4.0}
set skew_limit 0.6
set failures 0
set report [open $::env(DESIGN_DIR)/$::env(CLOCK_REPORT).rpt w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc verdict {pass text} {
  if {$pass} {
    say "PASS $text"
  } else {
    say "FAIL $text"
    incr ::failures
  }
}

# Insertion delay of every sink, by domain
say [format "%-8s %6s %8s %8s %8s" domain sinks min mean max]
foreach domain {core half quarter ring} {
  set arrivals {}
  set latest ""
  foreach {net sinks} [clock_sinks [output_net [clock_mux $domain]]] {
    foreach iterm $sinks {
      set arrival [late_arrival $iterm]
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival]
      }
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  say [format "%-8s %6d %8.3f %8.3f %8.3f  latest %s" $domain [llength $arrivals] $low $mean $high [lindex $latest 0]]
  set spread($domain) [list $low $high]
}
foreach domain {core half quarter} {
  lassign $spread($domain) low high
  verdict [expr {$high <= $insertion_limit($domain)}] \
    [format "%s insertion delay at most %.1f ns: %.3f" $domain $insertion_limit($domain) $high]
  verdict [expr {$high - $low <= $skew_limit}] \
    [format "%s skew at most %.1f ns: %.3f" $domain $skew_limit [expr {$high - $low}]]
}

# Arrival and slew of every SRAM clock pin
# Each pin is driven by a clock gate of its own at the pin, whose slew the
# flow keeps within 0.35 ns, under the SRAMs' own limit. The latest core pin
# counts against the core insertion target and the latest bank write pin
# against the half tree's.
set sram_slew_limit 0.35
say [format "%-44s %-8s %8s %8s  %s" "SRAM clock pin" domain arrival slew driver]
array set sram_latest {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set name "[$inst getName]/$pin"
    if {[$iterm getNet] eq "NULL"} {
      verdict 0 "$name has no clock"
      continue
    }
    set driver [[driver_iterm [$iterm getNet]] getInst]
    set domain [clock_domain_of $iterm]
    set arrival [late_arrival $iterm]
    set slew [get_property [sta_pin $iterm] slew_max]
    say [format "%-44s %-8s %8.3f %8.3f  %s (%s)" $name $domain $arrival $slew [$driver getName] [[$driver getMaster] getName]]
    verdict [expr {$slew <= $sram_slew_limit}] [format "%s slew at most %.2f ns: %.3f" $name $sram_slew_limit $slew]
    if {![info exists sram_latest($domain)] || $arrival > [lindex $sram_latest($domain) 1]} {
      set sram_latest($domain) [list $name $arrival]
    }
  }
}
foreach domain [lsort [array names sram_latest]] {
  lassign $sram_latest($domain) name arrival
  if {[info exists insertion_limit($domain)]} {
    verdict [expr {$arrival <= $insertion_limit($domain)}] \
      [format "latest %s SRAM pin at most %.1f ns: %.3f at %s" $domain $insertion_limit($domain) $arrival $name]
  }
}

# Clock pin of the register or macro at a path's end
# Ports and clock gates have none, so paths from ports and the enables of
# gates are counted apart.
proc clock_pin_of {pin clock_name} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [get_property $pin instance]
  if {[string match *lclkp* [get_property $inst ref_name]]} {
    return ""
  }
  foreach candidate $::clock_pin_names {
    set found [get_pins -quiet -of_objects $inst -filter "name == $candidate"]
    if {$found eq ""} {
      continue
    }
    foreach clock [get_property $found clocks] {
      if {[get_name $clock] eq $clock_name} {
        return $found
      }
    }
  }
  return ""
}

# Skew between launch and capture on crossing paths
say [format "%-12s %-12s %6s %8s  %s" launch capture paths skew "worst pair"]
foreach launch {clk_core clk_half clk_quarter} {
  foreach capture {clk_core clk_half clk_quarter} {
    if {$launch eq $capture} {
      continue
    }
    set worst 0.0
    set pair ""
    set count 0
    set apart 0
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set launch_pin [clock_pin_of [$path_end startpoint] $launch]
      set capture_pin [clock_pin_of [$path_end pin] $capture]
      if {$launch_pin eq "" || $capture_pin eq ""} {
        incr apart
        continue
      }
      set skew [expr {[get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_max_rise]}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set pair "[get_full_name $launch_pin] -> [get_full_name $capture_pin]"
      }
      incr count
    }
    say [format "%-12s %-12s %6d %8.3f  %s" $launch $capture $count $worst $pair]
    verdict [expr {abs($worst) <= $skew_limit}] \
      [format "%s to %s skew at most %.1f ns: %.3f over %d register paths (%d from ports or to gates not counted)" \
        $launch $capture $skew_limit $worst $count $apart]
  }
}

close $report
if {$failures} {
  puts "clock report: $failures targets missed"
  exit 1
}
puts "clock report: all targets met"
