# Worst paths of the routed layout

# Usage: openroad -no_init -exit scripts/worst_paths.tcl with DEF, SDC, MODE,
# CORNER (ss_100C_1v60 or ff_n40C_1v95), SPEF, LEFS, LIBS and OUT in the
# environment. At ss it reports setup, at ff hold. In the functional mode it
# also reports the three worst register paths between the related clocks.

set corner $::env(CORNER)
set delay [expr {[string match ss_* $corner] ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

# read the layout and its parasitics
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(LIBS) {
  read_liberty $lib
}
puts "reading $::env(DEF)"
read_def $::env(DEF)

# Read the wires before the constraints
# The SDC picks the reference register of each port budget from the clock
# arrivals that it sees (at_mean_arrival), so the wires must be loaded
# first, or it picks a register near the mean of an unloaded tree.
puts "reading $::env(SPEF)"
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Read the wires again
# A net whose delay the SDC asked for keeps its reduced model, which the
# port loads set after it would not reach. Sign-off reads them twice too.
read_spef $::env(SPEF)

set out [open $::env(OUT) w]

# Report a path end into a string
proc path_report {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  return [sta::redirect_string_end]
}

# Summarize a path end in one line
# The two clock network delays of the report are the launch and capture
# latencies.
proc summary {path_end} {
  set report [path_report $path_end]
  set latencies [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $report]
  set launch [lindex $latencies 1]
  set capture [lindex $latencies 3]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {$launch eq "" || $capture eq "" || $start_clock eq "" || $end_clock eq ""} {
    puts "FAIL worst_paths: no clock latencies in the report of [get_full_name [get_property $path_end endpoint]]"
    exit 1
  }
  format "%-9s %-55s %-12s %6s  %-60s %-12s %6s  %7.3f" $::check \
    [get_full_name [get_property $path_end startpoint]] [get_name $start_clock] $launch \
    [get_full_name [get_property $path_end endpoint]] [get_name $end_clock] $capture \
    [get_property $path_end slack]
}

set header [format "%-9s %-55s %-12s %6s  %-60s %-12s %6s  %7s" check startpoint launch latency endpoint capture latency slack]

# worst path of the mode
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  puts "FAIL worst_paths: no $check path in mode $::env(MODE) at $corner"
  exit 1
}
puts $out "worst $check path, mode $::env(MODE), $corner"
puts $out $header
puts $out [summary $worst]
puts $out ""
puts $out [path_report $worst]
puts "worst $check slack [format %.3f [get_property $worst slack]] ns"

# worst path through the cells that THROUGH names
if {[info exists ::env(THROUGH)] && $::env(MODE) eq "func"} {
  set pins [get_pins -quiet -of_objects [get_cells $::env(THROUGH)] -filter "direction == output"]
  if {![llength $pins]} {
    puts "FAIL worst_paths: no cell matches $::env(THROUGH)"
    exit 1
  }
  set through [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack] 0]
  if {$through eq ""} {
    puts "FAIL worst_paths: no $check path through $::env(THROUGH)"
    exit 1
  }
  puts $out "worst $check path through $::env(THROUGH), mode $::env(MODE), $corner"
  puts $out $header
  puts $out [summary $through]
  puts $out ""
  puts $out [path_report $through]
  puts "worst $check slack through $::env(THROUGH) [format %.3f [get_property $through slack]] ns"
}

# three worst register paths between the related clocks
if {$::env(MODE) eq "func"} {
  set related {clk_core clk_half clk_quarter}
  set crossing {}
  foreach launch $related {
    foreach capture $related {
      if {$launch eq $capture} {
        continue
      }
      # Summarize at once, since a later search frees these path ends
      set kept 0
      foreach path_end [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
          -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        if {[get_ports -quiet [get_full_name $start]] ne "" || [get_ports -quiet [get_full_name $end]] ne ""} {
          continue
        }
        lappend crossing [list [get_property $path_end slack] [summary $path_end]]
        if {[incr kept] == 3} {
          break
        }
      }
    }
  }
  if {![llength $crossing]} {
    puts "FAIL worst_paths: no register path between the related clocks"
    exit 1
  }
  puts $out "three worst $check paths between the related clocks, $corner"
  puts $out $header
  foreach entry [lrange [lsort -real -index 0 $crossing] 0 2] {
    puts $out [lindex $entry 1]
  }
  puts "worst crossing $check slack [format %.3f [lindex [lsort -real -index 0 $crossing] 0 0]] ns"
}
close $out
puts "wrote $::env(OUT)"
