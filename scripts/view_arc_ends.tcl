# View arc trace, netlist side

foreach lib $::env(ARC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design crochet_rsq
read_spef $::env(ARC_SPEF)
read_sdc $::env(ARC_SDC)

# apply the trial change
if {[info exists ::env(ARC_CHANGE)] && $::env(ARC_CHANGE) ne ""} {
  source $::env(ARC_CHANGE)
  puts "arc: applied $::env(ARC_CHANGE)"
}

# time the port from its clock edge
# As in the view check, the port has a zero delay and no driver, and the
# figure leaves out the clock uncertainty.
set port [get_ports $::env(ARC_PORT)]
set_input_delay 0 -clock $::env(ARC_CLOCK) $port

# list the hold figure of each endpoint
foreach edge {rise fall} {
  set rows {}
  foreach end [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set check [sta::time_sta_ui [$end margin]]
    lappend rows [list [expr {$latency - $arrival + $check}] $latency $arrival $check [get_full_name [$end pin]]]
  }
  if {![llength $rows]} {
    puts "arc: no hold path from $::env(ARC_PORT) $edge"
    exit 1
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 3] {
    lassign $row figure latency arrival check pin
    puts [format "arc: netlist %s %s hold %.4f = latency %.4f - arrival %.4f + check %.4f at %s" \
      $::env(ARC_PORT) $edge $figure $latency $arrival $check $pin]
  }
}

# report the worst path of each edge in full
foreach edge {rise fall} {
  report_checks -${edge}_from $port -path_delay min -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 4
}
