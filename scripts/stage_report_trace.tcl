# Stage report under other read orders

# Load the corners of the stage
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
read_db $::env(STAGE_INPUT)
set_routing_layers -signal met1-met4 -clock met3-met4

# Read the wires of each corner
# SPEF_slow and SPEF_fast name the file of each loaded corner.
proc read_wires {} {
  foreach corner $::corners {
    puts "reading $::env(SPEF_$corner) for $corner"
    read_spef -corner $corner $::env(SPEF_$corner)
  }
}

# Read the constraints in the order asked for
# flow: the SDC on the unloaded layout, then the wires, as the stages do.
# wires: the wires, the SDC, then the wires again, as sign-off does.
# again: as the stages do, then the SDC and the wires once more.
switch $::env(ORDER) {
  flow {
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_wires
  }
  wires {
    read_wires
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_wires
  }
  again {
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_wires
    read_sdc $::env(SDC)
    read_wires
  }
  default {
    puts "FAIL stage_report_trace: ORDER must be flow, wires or again"
    exit 1
  }
}

# Name the reference register of each port budget
# The clock path of a port's external delay ends at the register that
# at_mean_arrival picked while the SDC was read.
foreach port {scan_in[4] {lane_data[0]} ring_in_valid} {
  with_output_to_variable text {
    report_checks -path_delay max -corner [lindex $::corners 0] -from [get_ports $port] -format full_clock_expanded -digits 3
  }
  set reference ""
  set latency ""
  set edge ""
  set previous ""
  foreach line [split $text \n] {
    if {$edge eq "" && [regexp {^\s*\S+\s+(\S+)\s+clock clk_\S+ \(rise edge\)} $line -> time]} {
      set edge $time
    }
    if {[string match "*input external delay*" $line]} {
      if {[regexp {(\S+)\s+\^\s+(\S+)/CLK} $previous -> at reference]} {
        set latency [format %.3f [expr {$at - $edge}]]
      }
      break
    }
    set previous $line
  }
  puts [format "reference of %-14s %s, latency %s ns" $port $reference $latency]
}

# Write the stage's reports, or hold alone at the fast corner
if {"slow" in $::corners} {
  report_stage $::env(STAGE_NAME)
} else {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    lassign [clock_slacks $clock min fast] wns tns failing
    puts [format "%-12s hold at fast WNS %7.3f TNS %8.3f (%d)" $clock $wns $tns $failing]
  }
}
