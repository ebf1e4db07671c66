# Late launch register case

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_common.tcl
set ::clock_tree_built 1
read_design
estimate_parasitics -placement

set related {clk_core clk_half clk_quarter}
set skew_limit 0.6
set margin 0.3

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock pin of the register behind a path's start or end pin
proc register_pin {pin} {
  if {[get_property $pin is_port] || [string match *lclkp* [get_property [get_property $pin instance] ref_name]]} {
    return ""
  }
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[get_property $from lib_pin_name] in $::clock_pin_names} {
      return $from
    }
  }
  return ""
}

# Find the worst path into every crossing endpoint
# Its launch register is what the endpoint-only measure sees. Those and
# every capture register are left alone, so that the endpoint-only figure
# cannot change.
array set endpoint_slack {}
array set seen {}
foreach from $related {
  foreach to $related {
    if {$from eq $to} {
      continue
    }
    set endpoint_only($from,$to) 0.0
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                        -group_path_count 100000000 -endpoint_path_count 1] {
      set endpoint_slack([get_full_name [$path_end pin]]) [expr {[$path_end slack] * 1e9}]
      set launch [register_pin [$path_end startpoint]]
      set capture [register_pin [$path_end pin]]
      foreach pin [list $launch $capture] {
        if {$pin ne ""} {
          set seen([get_full_name $pin]) 1
        }
      }
      if {$launch ne "" && $capture ne ""} {
        set skew [expr {[arrival $launch] - [arrival $capture]}]
        if {abs($skew) > abs($endpoint_only($from,$to))} {
          set endpoint_only($from,$to) $skew
        }
      }
    }
    puts [format "endpoint-only %s to %s: %.3f" $from $to $endpoint_only($from,$to)]
  }
}

# Choose a launch register that no endpoint-only path sees
# A delay cell ahead of its clock pin widens its skew to one capture
# register beyond the limit. Its data slack into every endpoint must stay
# above that endpoint's worst by more than the delay, and the clock pair's
# endpoint-only figure must pass, so that the old measure still passes.
set best ""
foreach from $related {
  set others [lsearch -all -inline -not -exact $related $from]
  foreach start [all_registers -clock [get_clocks $from] -clock_pins] {
    if {[get_property $start lib_pin_name] ne "CLK" || [info exists seen([get_full_name $start])]} {
      continue
    }
    set room 1e9
    set widest ""
    foreach path_end [find_timing_paths -from $start -to [get_clocks $others] -path_delay max \
                        -group_path_count 100000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [$path_end pin]]
      if {![info exists endpoint_slack($endpoint)] || [register_pin [$path_end startpoint]] ne $start} {
        continue
      }
      set room [expr {min($room, [$path_end slack] * 1e9 - $endpoint_slack($endpoint))}]
      set capture [register_pin [$path_end pin]]
      set to [get_name [$path_end target_clk]]
      if {$capture eq "" || abs($endpoint_only($from,$to)) > $skew_limit - 0.03} {
        continue
      }
      set skew [expr {[arrival $start] - [arrival $capture]}]
      if {$widest eq "" || $skew > [lindex $widest 0]} {
        set widest [list $skew $capture $to]
      }
    }
    if {$widest eq ""} {
      continue
    }
    lassign $widest skew capture to
    set cell ""
    foreach {master delay} $pad_delays {
      if {$delay >= $skew_limit + 0.15 - $skew} {
        set cell $master
        break
      }
    }
    if {$cell ne "" && $room >= $delay + $margin && ($best eq "" || $skew > [lindex $best 0])} {
      set best [list $skew $start $capture $from $to $room $cell]
    }
  }
}
if {$best eq ""} {
  puts "no launch register fits the case"
  exit 1
}
lassign $best skew start capture from to room cell
puts [format "chose %s -> %s, %s to %s, skew %.3f, launch arrival %.3f, slack room %.3f" \
  [get_full_name $start] [get_full_name $capture] $from $to $skew [arrival $start] $room]

# Put a delay cell ahead of the launch register's clock pin
set iterm [sta::sta_to_db_pin $start]
set inst [$iterm getInst]
set net [$iterm getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
lassign [center_of $inst] x y
insert_clock_cell $cell late_launch_delay $x $y $net [list $iterm]
detailed_placement
write_db $::env(OUT)
puts "wrote $::env(OUT) with $cell ahead of [get_full_name $start]"
puts "case pair: [get_full_name $start] [get_full_name $capture] $from $to"
