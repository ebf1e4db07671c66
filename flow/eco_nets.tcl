# Metal-only change: listed nets after routing

source $::env(FLOW_DIR)/setup.tcl
read_design
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $::corners 0]
set report [open $::env(OUT) w]

# Load and slew limits of a cell output in the slow corner's Liberty
set stream [open $::env(LIB_SLOW)]
set liberty [read $stream]
close $stream

proc output_limits {master pin} {
  set start [string first "cell (\"$master\")" $::liberty]
  set pin_start [string first "pin (\"$pin\")" $::liberty $start]
  set next_cell [string first "\n    cell (" $::liberty [expr {$start + 1}]]
  if {$start < 0 || $pin_start < 0 || ($next_cell >= 0 && $pin_start > $next_cell)} {
    return {- -}
  }
  set pin_end [string first "pin (" $::liberty [expr {$pin_start + 1}]]
  set block [string range $::liberty $pin_start [expr {$pin_end < 0 ? "end" : $pin_end}]]
  set limits {}
  foreach {name scale format} {max_capacitance 1000 %.1f max_transition 1 %.3f} {
    if {[regexp "$name : (\[0-9.eE+-\]+)" $block -> value]} {
      lappend limits [format $format [expr {$value * $scale}]]
    } else {
      lappend limits -
    }
  }
  return $limits
}

# Length, load, worst slew and driver of each listed net
set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_nets: no net $name"
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  set sta_net [sta::find_net $name]
  set capacitance [expr {[$sta_net capacitance [sta::find_corner $corner] max] * 1e15}]
  set slew 0
  set driver -
  set master -
  set limits {- -}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      set limits [output_limits $master [[$iterm getMTerm] getName]]
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach transition {rise fall} {
      set value [get_property $pin slew_max_$transition]
      if {$value > $slew} {
        set slew $value
      }
    }
  }
  puts $report [format "%-36s %5d pins %8.1f um %7.1f fF %6.3f ns driver %s %s limits %s fF %s ns" $name \
    [llength [$net getITerms]] $length $capacitance $slew $driver $master {*}$limits]
}
close $report
