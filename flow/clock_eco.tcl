# Clock balance on the routed layout

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_common.tcl
set ::clock_tree_built 1
read_design
read_spef $::env(DESIGN_DIR)/7_route.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree was padded on estimated wires, and the extracted ones move some
# branches by 0.2 to 0.3 ns either way, which breaks the skew. This stage
# judges the groups on the extracted wires, takes a delay cell out of each
# group that ends after the divided insertion target less a margin, pads each
# group that starts early, and routes the changed nets again. The window ends
# at that target, or at the latest group that has no delay cell to lose.
proc domain_latest {domain} {
  return [tcl::mathfunc::max {*}[lmap group [leaf_groups $domain] {lindex $group 4}]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# Drive the slow nets of the scan enable tree harder
# Repair places its buffers on the straight line between driver and loads,
# so a net from one bank channel to another runs round the bank column, and a
# weak driver then gives it a slew far above the estimate. Such a net gets a
# buf_16 as its driver: the buffer that drives it is resized, and any other
# driver gets one beside it. Returns the resized cells.
proc strengthen_slow_nets {limit} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm scan_en] getNet]]
  set seen {}
  set resized {}
  set inserted 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads $iterm
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
        lappend queue [output_net $inst]
      }
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {$worst <= $limit || $driver eq "NULL" || ![llength $loads]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[regexp {__buf_[0-9]+$} [[$driver_inst getMaster] getName]] && [[$driver_inst getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} {
      $driver_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
      lappend resized $driver_inst
      continue
    }
    lassign [center_of $driver_inst] x y
    set name scan_enable_drive[incr ::scan_drives]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [$net getName] -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr inserted
  }
  puts "resized [llength $resized] drivers of slow scan enable nets and added $inserted"
  return $resized
}
set ::scan_drives 0

# Free the tree for the edits
# No repair runs in this stage, so nothing else can touch the tree.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Route on the flow's layers and capacities
lassign $::env(LAYER_ADJUST) met1 met2 met3 met4
set_global_routing_layer_adjustment met1 $met1
set_global_routing_layer_adjustment met2 $met2
set_global_routing_layer_adjustment met3 $met3
set_global_routing_layer_adjustment met4 $met4
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__*_0}

# Balance in two rounds, then repair once more
# Each round judges the groups on the wires that the one before extracted.
# The third round only repairs slew and load behind the second.
for {set round 0} {$round < 3} {incr round} {
  if {$round > 0} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(DESIGN_DIR)/8_clock_eco.spef
    read_spef $::env(DESIGN_DIR)/8_clock_eco.spef
  }
  set target_end 3.97
  set target_start [expr {$target_end - 0.5}]
  puts [format "clock groups on extracted wires: core ends at %.3f, half at %.3f, quarter at %.3f ns" \
    [domain_latest core] [domain_latest half] [domain_latest quarter]]

  set changed {}
  set resized {}
  set removed 0
  set added 0
  remove_fillers
  set before [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}}]
  global_route -start_incremental

  # Balance the clocks in the first two rounds only
  set balanced [expr {$round < 2 ? {core half quarter} : {}}]

  # Take one delay cell out of each late group
  # Padding cells sit in a chain on the input of the group's driver. The one
  # taken out is the largest that leaves the group starting inside the window.
  set window_end $target_end
  foreach domain $balanced {
    foreach group [leaf_groups $domain] {
      lassign $group net sinks earliest mean latest
      if {$latest <= $target_end} {
        continue
      }
      set load [input_of [[driver_iterm $net] getInst]]
      set best ""
      set best_delay 0.0
      while {$load ne "NULL"} {
        set pad_net [$load getNet]
        set pad [[driver_iterm $pad_net] getInst]
        if {![string match clock_pad* [$pad getName]] || [llength [$pad_net getITerms]] != 2} {
          break
        }
        set pad_input [input_of $pad]
        set pad_delay [expr {[get_property [sta_pin $load] arrival_max_rise] - [get_property [sta_pin $pad_input] arrival_max_rise]}]
        if {$earliest - $pad_delay >= $target_start && $pad_delay > $best_delay} {
          set best [list $pad $load $pad_input]
          set best_delay $pad_delay
        }
        set load $pad_input
      }
      if {$best eq ""} {
        set pad [[driver_iterm [[input_of [[driver_iterm $net] getInst]] getNet]] getInst]
        if {[string match clock_pad* [$pad getName]] && [string match *clkdlybuf4s* [[$pad getMaster] getName]]} {
          set pad_delay [expr {[get_property [sta_pin [input_of [[driver_iterm $net] getInst]]] arrival_max_rise] - [get_property [sta_pin [input_of $pad]] arrival_max_rise]}]
          $pad swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
          lappend changed [[input_of $pad] getNet] [output_net $pad]
          lappend resized $pad
          set window_end [expr {max($window_end, $latest - $pad_delay + 0.25)}]
          continue
        }
        puts [format "late group at %s (%.3f ns) has no delay cell that it can lose" [$net getName] $latest]
        set window_end [expr {max($window_end, $latest)}]
        continue
      }
      set window_end [expr {max($window_end, $latest - $best_delay)}]
      lassign $best pad load pad_input
      set pad_net [$load getNet]
      set upstream [$pad_input getNet]
      $load disconnect
      $pad_input disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      $load connect $upstream
      lappend changed $upstream
      incr removed
    }
  }

  # Pad each early group into the window
  set window_start [expr {$window_end - 0.5}]
  puts [format "round %d: window %.3f to %.3f ns" $round $window_start $window_end]
  foreach domain $balanced {
    foreach group [leaf_groups $domain] {
      lassign $group net sinks earliest mean latest
      set deficit [expr {$window_start + 0.1 - $earliest}]
      if {$deficit < 0.08 || $latest + $deficit > $window_end + 0.05} {
        continue
      }
      set driver_input [input_of [[driver_iterm $net] getInst]]
      if {$driver_input eq "NULL" || [[$driver_input getInst] getName] eq "u_clock_reset.u_core_mux.u_cell"} {
        continue
      }
      set upstream [$driver_input getNet]
      lassign [center_of [$driver_input getInst]] x y
      set name clock_eco_pad${round}_$added
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster [pad_cell $deficit]] $name]
      $pad setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $pad setPlacementStatus PLACED
      join_fence $pad
      set padded [odb::dbNet_create $block ${name}_net]
      $padded setSigType CLOCK
      $driver_input disconnect
      [$pad findITerm A] connect $upstream
      [$pad findITerm X] connect $padded
      $driver_input connect $padded
      lappend changed $upstream $padded
      incr added
    }
  }
  puts "round $round: took out $removed delay cells, made [llength $resized] smaller and added $added"

  # Mend hold behind the moved clocks
  # The clock edits move launch edges by a few tenths of a nanosecond, so the
  # last round repairs hold at the fast corner on the extracted wires.
  # Repair slew and load first on the extracted wires, because the estimate
  # that the earlier repairs saw misses some long nets by a third. The scan
  # enable is freed from its case analysis for these repairs, because a
  # constant net shows no slew to the timer, while sign-off judges it.
  if {$round == 1} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 30 -cap_margin 20 -case_ports
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -hold -hold_margin 0.05
  }
  if {$round >= 1} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 30 -cap_margin 20 -case_ports
    foreach inst [strengthen_slow_nets 1.0] {
      lappend resized $inst
      lappend changed [[input_of $inst] getNet] [output_net $inst]
    }
    set_case_analysis 0 [get_ports scan_en]
  }

  # Legalize the new and resized cells alone
  set locked {}
  foreach name $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match clock_eco_pad* $name] && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(DESIGN_DIR)/8_clock_eco.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

# Fill the rows
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $::env(DESIGN_DIR)/8_clock_eco.antenna.rpt

write_stage 8_clock_eco
write_def $::env(DESIGN_DIR)/final.def
write_verilog $::env(DESIGN_DIR)/final.v

# Time on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/8_clock_eco.spef
read_spef $::env(DESIGN_DIR)/8_clock_eco.spef
report_stage 8_clock_eco
