# Clock balance on the routed layout

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_common.tcl
set ::clock_tree_built 1
read_design

# Sign-off's extraction
# The balance judges the trees, and the stage writes its wires, on the
# extraction that sign-off makes: SIGNOFF_EXTRACT runs
# scripts/layout_extract.tcl on a DEF of the current layout, and that
# script's SPEF equals sign-off's. The router's own extraction with the
# same rules read one layout's core tree 33 ps earlier and its half tree
# 38 ps later than sign-off, and with the platform's rules 185 ps earlier, so
# a tree that missed its limit at sign-off passed here. ss is read for the
# slow corner and ff for the fast one.
set wires_dir $::env(DESIGN_DIR)/8_clock_eco_wires
file mkdir $wires_dir
array set wires_corner {slow ss_100C_1v60 fast ff_n40C_1v95}
set ::env(LEFS) $::env(MACRO_LEFS)
proc read_signoff_wires {} {
  set def $::wires_dir/layout.def
  write_def $def
  set jobs {}
  foreach corner $::corners {
    set name $::wires_corner($corner)
    file delete -force $::wires_dir/$name.spef
    lappend jobs "DEF=$def CORNER=$name SPEF=$::wires_dir/$name.spef $::env(SIGNOFF_EXTRACT) > $::wires_dir/$name.log 2>&1 &"
  }
  exec -ignorestderr sh -c "[join $jobs { }] wait"
  foreach corner $::corners {
    set name $::wires_corner($corner)
    if {![file isfile $::wires_dir/$name.spef] || [file size $::wires_dir/$name.spef] == 0} {
      puts "sign-off's extraction at $name failed ($::wires_dir/$name.log)"
      exit 1
    }
    read_spef -corner $corner $::wires_dir/$name.spef
  }
}

# Judge the trees without the on-chip variation derate
# The limits hold for the trees' own delays, as the clock report reads them,
# so the balance takes its arrivals without the derate and its targets are
# the limits less a margin. The constraints are read again before every
# repair and before the stage's report: that brings the derate back, since
# sign-off times setup and hold with it, and it sets the port budgets again
# from the mean register arrival of the trees as they now stand. Read once,
# before the balance, they left egress_tready's paths 0.1 ns better than
# sign-off's timing of the same layout.
proc clock_judgement {} {
  unset_timing_derate
}
proc timing_judgement {} {
  read_sdc $::env(SDC)
}

read_signoff_wires
clock_judgement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The delay cells of the table, shortest first
set pads_by_delay [lsort -real -index 1 [lmap {cell delay} $pad_delays {list $cell $delay}]]

# Repair setup, then hold in both modes
# Setup is repaired to 0.1 ns of slack, since the changed nets are routed
# again after the repair and a repair to 0 ns left 18 ps at 8.990 ns.
# Called with the scan enable held at 0, and returns with it free.
proc mend_setup_and_hold {} {
  repair_timing -setup -skip_last_gasp -setup_margin 0.1
  repair_timing -hold -hold_margin 0.05
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
}

# Whether a cell is padding: the tree stage's clock_pad cells and this
# stage's clock_eco_pad cells
proc is_delay_pad {inst} {
  return [regexp {^clock_(eco_)?pad} [$inst getName]]
}

# The tree was padded on estimated wires, and the extracted ones move some
# branches by 0.2 to 0.3 ns either way, which breaks the skew. This stage
# judges the leaf groups on the extracted wires. It first moves a core root
# that ends late onto the mux, then takes a delay cell out of each group that
# ends after its clock's target (3.45 ns core, 3.95 ns divided), pads each
# group that starts before its window, and routes the changed nets again.
# The windows are set as the tree stage sets them, and the core window is
# 0.5 ns wide.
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

# Register pairs on crossings between the core clock and a divided clock
# Returns {launch capture skew} for every launch and capture register pair
# that a path joins, with the skew as launch arrival less capture arrival.
proc core_crossing_pairs {} {
  set pairs {}
  foreach {launch capture} {clk_core clk_half clk_core clk_quarter clk_half clk_core clk_quarter clk_core} {
    set seen {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set launch_iterm [crossing_clock_iterm [$path_end startpoint] $launch]
      set capture_iterm [crossing_clock_iterm [$path_end pin] $capture]
      if {$launch_iterm eq "NULL" || $capture_iterm eq "NULL" || [dict exists $seen "$launch_iterm $capture_iterm"]} {
        continue
      }
      dict set seen "$launch_iterm $capture_iterm" 1
      lappend pairs [list $launch_iterm $capture_iterm [expr {[late_arrival $launch_iterm] - [late_arrival $capture_iterm]}]]
    }
  }
  puts "crossing pairs with the core clock: [llength $pairs]"
  return $pairs
}

# The clock pins on a net of a gate and its split copies
# Splitting a gate puts its copy on the gate's own clock net, so a delay
# cell in front of a split gate drives both, and the two groups lose it
# together.
proc family_pins {net family} {
  set pins {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && ($name eq $family || [string equal -length [string length ${family}_split] ${family}_split $name])} {
      lappend pins $iterm
    }
  }
  return $pins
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

# Tie the loads of constant buffers locally
# Repair hangs buffers and inverters on tie nets, and the flow's timer takes
# their nets as constants, so their slew is never repaired. Sign-off times
# them in full: a tie net of 1 mm into an inv_12, whose output ran 1.3 mm on,
# gave 1.69 ns of slew there. Each logic load behind such a buffer gets a tie
# cell of its own and the right value, beside its pin, and the buffers go.
# The bank pin drivers stay, as loads, and so do the spare groups' ties.
# Returns the changed nets.
proc tie_loads {net value loads_name buffers_name} {
  upvar $loads_name loads $buffers_name buffers
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]]} {
    lappend loads port
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master_name [[$load getMaster] getName]
    if {[string match bank_pin_driver* [$load getName]]} {
      lappend loads [list $iterm $value]
    } elseif {[regexp {__buf_[0-9]+$} $master_name]} {
      lappend buffers $load
      tie_loads [output_net $load] $value loads buffers
    } elseif {[regexp {__inv_[0-9]+$} $master_name]} {
      lappend buffers $load
      tie_loads [output_net $load] [expr {!$value}] loads buffers
    } else {
      lappend loads [list $iterm $value]
    }
  }
}

proc local_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set nets {}
  set count 0
  set removed 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tie_master && ![string match spare_* [$inst getName]]} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    foreach output [$tie getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set buffers {}
      set loads {}
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {__(buf|inv)_[0-9]+$} [[$load getMaster] getName]] && ![string match bank_pin_driver* [$load getName]]} {
          lappend buffers $load
          set value [expr {[[$output getMTerm] getName] eq "HI"}]
          if {[string match *inv* [[$load getMaster] getName]]} {
            set value [expr {!$value}]
          }
          tie_loads [output_net $load] $value loads buffers
        }
      }
      if {![llength $buffers] || "port" in $loads} {
        continue
      }
      foreach item $loads {
        lassign $item iterm value
        set load [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set name [$load getName]_[[$iterm getMTerm] getName]_tie
        set local [odb::dbInst_create $block $tie_master $name]
        $local setLocation $x $y
        $local setPlacementStatus PLACED
        join_fence $local
        set local_net [odb::dbNet_create $block ${name}_net]
        [$local findITerm [expr {$value ? "HI" : "LO"}]] connect $local_net
        $iterm disconnect
        $iterm connect $local_net
        lappend nets $local_net
        incr count
      }
      foreach buffer [lsort -unique $buffers] {
        set out [output_net $buffer]
        odb::dbInst_destroy $buffer
        if {$out ne "NULL" && ![llength [$out getITerms]]} {
          odb::dbNet_destroy $out
        }
        incr removed
      }
      lappend nets $net
    }
  }
  global_connect
  puts "took out $removed buffers on tie nets and gave $count loads behind them a tie cell of their own"
  return $nets
}

# Delay of the padding cells between a root and a leaf net
proc padding_above {net root} {
  set total 0.0
  set driver [[driver_iterm $net] getInst]
  while {$driver ne $root} {
    set input [input_of $driver]
    if {$input eq "NULL"} {
      break
    }
    if {[string match *_pad* [$driver getName]]} {
      set total [expr {$total + [late_arrival [driver_iterm [output_net $driver]]] - [late_arrival $input]}]
    }
    set driver [[driver_iterm [$input getNet]] getInst]
  }
  return $total
}

# Latest sink of a root's subtree with every padding cell taken out
proc root_floor {root} {
  set floor 0.0
  foreach {net sinks} [clock_sinks [output_net $root]] {
    set latest [tcl::mathfunc::max {*}[lmap iterm $sinks {late_arrival $iterm}]]
    set floor [expr {max($floor, $latest - [padding_above $net $root])}]
  }
  return $floor
}

# Swap late feed roots with early mux roots
# Returns the two nets whose pins changed, or nothing.
proc swap_late_roots {target} {
  set block [ord::get_db_block]
  set mux_net [output_net [clock_mux core]]
  set feed [$block findInst clock_core_feed]
  if {$feed eq "NULL"} {
    return {}
  }
  set feed_net [output_net $feed]
  set on_mux {}
  set on_feed {}
  foreach {net side} [list $mux_net on_mux $feed_net on_feed] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^clock_core_root[0-9]+$} [$inst getName]]} {
        lappend $side [list $inst [root_floor $inst] [late_arrival $iterm]]
      }
    }
  }
  set feed_delay [expr {[lindex $on_feed 0 2] - [lindex $on_mux 0 2]}]
  set on_mux [lsort -real -index 1 $on_mux]
  set on_feed [lsort -real -decreasing -index 1 $on_feed]
  set swaps 0
  foreach late $on_feed {
    lassign $late late_root late_floor
    set early [lindex $on_mux $swaps]
    lassign $early early_root early_floor
    if {$late_floor <= $target || $early eq "" || $early_floor + $feed_delay > $target - 0.05} {
      break
    }
    [$late_root findITerm A] disconnect
    [$early_root findITerm A] disconnect
    [$late_root findITerm A] connect $mux_net
    [$early_root findITerm A] connect $feed_net
    puts [format "moved %s (%.3f ns without delay cells) onto the mux and %s (%.3f ns) onto the feed" \
      [$late_root getName] $late_floor [$early_root getName] $early_floor]
    incr swaps
  }
  puts [format "swapped %d core roots, the feed taking %.3f ns" $swaps $feed_delay]
  return [expr {$swaps ? [list $mux_net $feed_net] : {}}]
}

# Free the tree for the edits
# The spare gates stay kept, since the repairs of the later rounds would
# otherwise be free to resize or remove them.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Keep the scan clock feed too
# Repair here once made its input buffer a buf_4 and buffered its 2.3 mm
# trunk, which delayed the other trees in shift and left the ring outputs
# 0.147 ns short of hold in that mode.
keep_scan_feed

# Route on the flow's layers and capacities
lassign $::env(LAYER_ADJUST) met1 met2 met3 met4
set_global_routing_layer_adjustment met1 $met1
set_global_routing_layer_adjustment met2 $met2
set_global_routing_layer_adjustment met3 $met3
set_global_routing_layer_adjustment met4 $met4
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__*_0}

# Balance in three rounds, then repair until the extracted wires pass
# Each round judges the groups on the wires that the one before extracted.
# Later rounds only repair slew and load, because a repair buffer at the
# mouth of a bank channel can be routed round the bank, far longer than
# its estimate, and break the slew limit again. They stop once no pin is
# over its slew or capacitance limit, and after six rounds in all.
# Every round reads sign-off's extraction: on the platform's rules a 1.3 mm
# net in a bank channel read 0.73 ns of slew, where sign-off read 1.69 ns
# against the 1.5 ns limit.
for {set round 0} {$round < 6} {incr round} {
  if {$round > 0} {
    read_signoff_wires
    clock_judgement
  }
  if {$round >= 3} {
    unset_case_analysis [get_ports scan_en]
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    puts "round $round: $over pins over their slew or capacitance limit on the extracted wires"
    if {$over == 0} {
      break
    }
  }
  puts [format "clock groups on extracted wires: core ends at %.3f, half at %.3f, quarter at %.3f ns" \
    [domain_latest core] [domain_latest half] [domain_latest quarter]]

  set changed {}
  set resized {}
  set removed 0
  set added 0
  remove_fillers
  set before [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}}]
  array unset master_before
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Tie the buffers on tie nets locally
  if {$round == 0} {
    lappend changed {*}[local_ties]
  }

  # Balance the clocks in the first three rounds only
  # The first two take delay out of late groups and pad early ones. The
  # third only takes delay out of groups that the second round's cells made
  # late, so that no delay cell stays that no round judged on its wires.
  set balanced [expr {$round < 3 ? {core half quarter} : {}}]
  set padding [expr {$round < 2 ? $balanced : {}}]

  # Put the core roots that end late onto the mux
  # The tree stage ranked the roots on estimated wires, but a trunk into a
  # bank channel runs round the banks and ends later than its estimate. A
  # root on the feed whose sinks end after the target even without their
  # delay cells changes places with the mux root that has the most room.
  if {$round == 0} {
    lappend changed {*}[swap_late_roots 3.45]
  }

  # Drive the slow SRAM clock pins harder
  # A leaf buffer that also serves registers can stand a few hundred um from
  # a bank's clock pin, because the rows beside the banks' west edges are
  # full, and the pin's slew then nears the SRAMs' 0.5 ns limit. The leaf
  # buffer of a pin above 0.35 ns, the project's limit there, becomes a
  # clkbuf_16. Its sinks then arrive
  # a few tens of ps earlier, and the balance below treats them as any other.
  # A pin behind its own clock gate gets sdlclkp_4, the library's largest
  # gate, if it has a smaller one; the gate stands at the pin, so its place
  # alone keeps the slew. Every pin that no change can drive harder is
  # printed with its slew.
  if {$round == 0} {
    foreach inst [$block getInsts] {
      if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[get_property [sta_pin $iterm] slew_max] <= 0.35} {
          continue
        }
        set slew [get_property [sta_pin $iterm] slew_max]
        set leaf [[driver_iterm [$iterm getNet]] getInst]
        if {[is_clock_gate $leaf] && [[$leaf getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} {
          $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
          lappend resized $leaf
          lappend changed [[input_of $leaf] getNet] [$iterm getNet]
          puts [format "drove %s/%s (%.3f ns) harder from its gate %s" [$inst getName] [[$iterm getMTerm] getName] $slew [$leaf getName]]
          continue
        }
        if {![regexp {__clkbuf_(2|4|8)$} [[$leaf getMaster] getName]]} {
          puts [format "left %s/%s (%.3f ns) on %s (%s)" [$inst getName] [[$iterm getMTerm] getName] $slew [$leaf getName] [[$leaf getMaster] getName]]
          continue
        }
        $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
        lappend resized $leaf
        lappend changed [[input_of $leaf] getNet] [$iterm getNet]
        puts "drove [$inst getName]/[[$iterm getMTerm] getName] harder from [$leaf getName]"
      }
    }
  }

  # Split the clock gates with slow clock pins
  # A gate copy of the tree stage drives up to six registers, and where
  # they lie spread its pins can break sign-off's clock slew limit of
  # 150 ps at the typical corner, about 0.58 times the flow's slew at ss.
  # The registers of a gate whose slowest pin is above 0.24 ns here are
  # halved across the longer side of their box, and the far half gets a
  # copy of the gate in its middle, with the same clock, enable and test
  # enable. sdlclkp_4 is the largest gate of the library.
  if {$round == 0} {
    set split 0
    foreach inst [$block getInsts] {
      if {![is_clock_gate $inst] || [$inst findITerm GCLK] eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
      }
      set gated [[$inst findITerm GCLK] getNet]
      set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      set worst [tcl::mathfunc::max 0.0 {*}[lmap iterm $sinks {get_property [sta_pin $iterm] slew_max}]]
      if {$worst <= 0.24 || [llength $sinks] < 2} {
        continue
      }
      set points [lmap iterm $sinks {concat [center_of [$iterm getInst]] [list $iterm]}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -real -index $axis $points]
      set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
      lassign [middle [lmap point $far {lrange $point 0 1}]] x y
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split[incr split]]
      $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $copy setPlacementStatus PLACED
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $copy
      }
      foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        [$copy findITerm $pin] connect $net
        lappend changed $net
      }
      set copy_net [odb::dbNet_create $block [$copy getName]_net]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach point $far {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend changed $gated $copy_net
      puts [format "split %s (%.3f ns), %d of its %d registers on %s" [$inst getName] $worst [llength $far] [llength $sinks] [$copy getName]]
    }
  }

  # Take one delay cell out of each late group
  # Padding cells sit in a chain on the input of the group's driver. The one
  # taken out is the largest that leaves the group starting inside the window.
  # A cell that an earlier round of this stage added counts too, since its
  # delay on the routed wires can pass the room that it was chosen for.
  # The core target is its insertion limit less a margin, and the divided
  # trees may end later, up to their own limit less a margin.
  array set target_end {core 3.45 half 3.95 quarter 3.95}
  array set domain_end {core 0.0 half 0.0 quarter 0.0}
  array set stuck {core {} half {} quarter {}}
  array unset unpadded_gate
  array unset eased
  foreach domain $balanced {
    set target_start [expr {$target_end($domain) - 0.5}]
    foreach group [leaf_groups $domain] {
      lassign $group net sinks earliest mean latest
      if {$latest <= $target_end($domain)} {
        set domain_end($domain) [expr {max($domain_end($domain), $latest)}]
        continue
      }
      # A gate whose split copy already lost the delay cell that both share
      # ends earlier by that cell.
      set family [regsub {_split[0-9]+$} [[[driver_iterm $net] getInst] getName] {}]
      if {[info exists unpadded_gate($family)]} {
        set domain_end($domain) [expr {max($domain_end($domain), $latest - $unpadded_gate($family))}]
        continue
      }
      # A delay cell that an earlier round of this stage put on the group's
      # driver becomes the next smaller cell of the table, where there is
      # one, because the group was padded into its window and only the
      # cell's delay on the routed wires passed it.
      set load [input_of [[driver_iterm $net] getInst]]
      set first_pad [[driver_iterm [$load getNet]] getInst]
      if {[string match clock_eco_pad* [$first_pad getName]] && [[$load getNet] getITerms] ne "" \
            && [llength [[$load getNet] getITerms]] == 2} {
        set index [lsearch -index 0 $pads_by_delay [[$first_pad getMaster] getName]]
        if {$index > 0} {
          lassign [lindex $pads_by_delay $index] cell delay
          lassign [lindex $pads_by_delay [expr {$index - 1}]] smaller_cell smaller_delay
          $first_pad swapMaster [[ord::get_db] findMaster $smaller_cell]
          lappend changed [[input_of $first_pad] getNet] [output_net $first_pad]
          lappend resized $first_pad
          set eased($net) 1
          set domain_end($domain) [expr {max($domain_end($domain), $latest - ($delay - $smaller_delay))}]
          continue
        }
      }
      set best ""
      set best_delay 0.0
      while {$load ne "NULL"} {
        set pad_net [$load getNet]
        set pad [[driver_iterm $pad_net] getInst]
        set pad_loads [expr {[llength [$pad_net getITerms]] - 1}]
        if {![is_delay_pad $pad] || ($pad_loads != 1 && $pad_loads != [llength [family_pins $pad_net $family]])} {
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
      # Take out a buffer that the tree stage put between a shared net and
      # this group's sinks, which then return to the shared net.
      set driver_inst [[driver_iterm $net] getInst]
      if {$best eq "" && [string match clock_pad* [$driver_inst getName]]} {
        set shared [[input_of $driver_inst] getNet]
        set pad_delay [expr {$earliest - [get_property [sta_pin [input_of $driver_inst]] arrival_max_rise]}]
        if {[llength [$shared getITerms]] > 2 && $earliest - $pad_delay >= $target_start} {
          foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $shared
          }
          odb::dbInst_destroy $driver_inst
          odb::dbNet_destroy $net
          lappend changed $shared
          set domain_end($domain) [expr {max($domain_end($domain), $latest - $pad_delay)}]
          set eased($shared) 1
          incr removed
          continue
        }
      }
      if {$best eq ""} {
        set pad [[driver_iterm [[input_of [[driver_iterm $net] getInst]] getNet]] getInst]
        if {[is_delay_pad $pad] && [string match *clkdlybuf4s* [[$pad getMaster] getName]]} {
          set pad_delay [expr {[get_property [sta_pin [input_of [[driver_iterm $net] getInst]]] arrival_max_rise] - [get_property [sta_pin [input_of $pad]] arrival_max_rise]}]
          $pad swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
          lappend changed [[input_of $pad] getNet] [output_net $pad]
          lappend resized $pad
          set eased($net) 1
          set domain_end($domain) [expr {max($domain_end($domain), $latest - $pad_delay + 0.25)}]
          continue
        }
        puts [format "late group at %s (%.3f ns) has no delay cell that it can lose" [$net getName] $latest]
        lappend stuck($domain) $latest
        set domain_end($domain) [expr {max($domain_end($domain), $target_end($domain))}]
        continue
      }
      set domain_end($domain) [expr {max($domain_end($domain), $latest - $best_delay)}]
      lassign $best pad load pad_input
      set pad_net [$load getNet]
      set upstream [$pad_input getNet]
      set loads [list $load]
      if {[llength [$pad_net getITerms]] > 2} {
        set loads [family_pins $pad_net $family]
        set unpadded_gate($family) $best_delay
      }
      foreach iterm $loads {
        $iterm disconnect
      }
      $pad_input disconnect
      set changed [lsearch -all -inline -not -exact $changed $pad_net]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      foreach iterm $loads {
        $iterm connect $upstream
      }
      lappend changed $upstream
      set eased($net) 1
      incr removed
    }
  }

  # Leave a few late groups out of the windows
  # A group that is late only because the router took its wire round a
  # congested channel would otherwise lift its whole domain's window, and
  # padding a thousand groups after it moved the core window by 0.12 ns.
  # Up to four such groups per domain stay late and are reported; more lift
  # the window as before.
  foreach domain $balanced {
    if {[llength $stuck($domain)] > 4} {
      set domain_end($domain) [expr {max($domain_end($domain), [tcl::mathfunc::max {*}$stuck($domain)])}]
    } elseif {[llength $stuck($domain)]} {
      puts [format "round %d: left %d %s groups late, up to %.3f ns" $round [llength $stuck($domain)] $domain [tcl::mathfunc::max {*}$stuck($domain)]]
    }
  }

  # Set the windows as the tree stage does, the core window 0.5 ns wide
  # The core window is as wide as the start that taking a delay cell out
  # allows, 0.1 ns inside the skew limit. At 0.45 ns it padded 950 groups
  # on the first round and the tree drew 30.0 mW at 85.77 MHz, which took
  # the workload 38 uW over the power goal.
  if {[llength $padding]} {
    set divided_end [expr {max($domain_end(half), $domain_end(quarter))}]
    set core_end [expr {max($domain_end(core), min($target_end(core), $divided_end))}]
    set divided_end [expr {max($divided_end, $core_end)}]
    array set window [list core [list [expr {$core_end - 0.5}] $core_end]]
    foreach domain {half quarter} {
      set window($domain) [list [expr {$divided_end - 0.45}] $divided_end]
    }
    puts [format "round %d: core window %.3f to %.3f ns, half and quarter %.3f to %.3f ns" $round {*}$window(core) {*}$window(half)]

    # Raise the window of core registers on crossings
    # Every launch register into each capture register counts here, not only
    # the one on its worst path, because a core register with more data slack
    # can still stand furthest from its partner's clock.
    array unset floor
    set divided_middle [expr {[lindex $window(half) 0] + 0.2}]
    foreach pair [core_crossing_pairs] {
      lassign $pair launch capture skew
      foreach {sink partner} [list $launch $capture $capture $launch] {
        if {[clock_domain_of $sink] ne "core" || [clock_domain_of $partner] eq "core"} {
          continue
        }
        set need [expr {max([late_arrival $partner], $divided_middle) - 0.45}]
        if {![info exists floor($sink)] || $floor($sink) < $need} {
          set floor($sink) $need
        }
      }
    }
  }

  # Pad each early group into its window
  # A group that lost or shrank a delay cell in this round is not padded in
  # it, since its arrivals come from the timer before its new wires exist.
  foreach domain $padding {
    lassign $window($domain) window_low high
    foreach group [leaf_groups $domain] {
      lassign $group net sinks earliest mean latest
      set low $window_low
      foreach iterm $sinks {
        if {[info exists floor($iterm)]} {
          set low [expr {min(max($low, $floor($iterm)), $high - 0.1)}]
        }
      }
      if {$earliest >= $low + 0.03} {
        continue
      }
      if {[info exists eased($net)]} {
        continue
      }
      set edited [pad_group $net $sinks [expr {($low + $high) / 2.0 - $mean}] [expr {$high + 0.03 - $latest}] clock_eco_pad${round}_]
      if {[llength $edited]} {
        lappend changed {*}$edited
        incr added
      }
    }
  }

  puts "round $round: took out $removed delay cells, made [llength $resized] smaller and added $added"

  timing_judgement

  # Mend setup and hold behind the moved clocks
  # The clock edits move launch edges by a few tenths of a nanosecond, so the
  # second round repairs setup at ss and hold at ff on the extracted wires,
  # and the third repeats both where it took delay out of a group.
  # Repair slew and load first on the extracted wires, because the estimate
  # that the earlier repairs saw misses some long nets by a third. The scan
  # enable is freed from its case analysis for these repairs, because a
  # constant net shows no slew to the timer, while sign-off judges it.
  # Setup is repaired before hold, without touching a clock cell, because a
  # hold buffer that an earlier stage put on a path for a tree that no
  # longer stands can cost setup: three on egress_tready cost its registers
  # 0.46 ns at ss, a miss of 0.066 ns at 111.232 MHz, while their hold had
  # 0.29 ns to spare at ff. Hold repair then puts back what hold needs.
  # Hold is repaired a second time with the scan enable free, because the
  # functional constraints alone leave the scan data pins untimed, and the
  # shift mode's hold from scan_in missed by 8 ps at ff once the SRAM gates
  # had moved the placement.
  if {$round == 1} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 30 -cap_margin 20 -case_ports
    set_case_analysis 0 [get_ports scan_en]
    mend_setup_and_hold

    # Delay the scan inputs that meet hold narrowly
    # The functional budget of scan_in counts from the core tree's mean
    # register, and the shift mode's from the mean of every tree in shift,
    # which stands later. The functional view read 0.15 ns where sign-off's
    # shift hold at ff read -0.008 ns, and on the layout built at 111.232 MHz
    # a pin above 0.30 ns here still read -0.013 ns in shift, so a scan data
    # pin under 0.50 ns gets a delay cell behind its port buffer. Shift setup
    # has over 20 ns.
    set delayed_inputs 0
    foreach port [get_ports {scan_in[*]}] {
      set port_net [[$block findBTerm [get_name $port]] getNet]
      foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        set buffered [output_net $buffer]
        if {$buffered eq "NULL"} {
          continue
        }
        set narrow {}
        foreach load [$buffered getITerms] {
          if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "SCD" && [get_property [sta_pin $load] slack_min] < 0.50} {
            lappend narrow [sta_pin $load]
          }
        }
        if {![llength $narrow]} {
          continue
        }
        lassign [center_of $buffer] x y
        set name scan_input_delay[incr delayed_inputs]
        set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [$buffered getName] -load_pins $narrow \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        set delay [$block findInst [get_full_name $delay]]
        lappend changed $buffered [output_net $delay]
        puts "delayed [llength $narrow] scan data pins of [get_name $port] behind [$delay getName]"
      }
    }

    # Shorten the delay cells where a scan input now misses setup
    # At 8.990 ns the functional budget of scan_in leaves about 2.6 ns, and
    # hold repair had put a dlygate4sd3 (1.19 ns at ss) and two more cells
    # on one chain's input, 0.20 ns over. A delay cell between the port and
    # a scan data pin that misses setup but has 0.40 ns of hold to spare
    # becomes the shortest delay cell.
    set shortened 0
    foreach port [get_ports {scan_in[*]}] {
      set paths [list [list [[$block findBTerm [get_name $port]] getNet] {}]]
      while {[llength $paths]} {
        lassign [lindex $paths 0] net cells
        set paths [lrange $paths 1 end]
        # A cell on the path without an output net ends the walk there.
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[[$load getMTerm] getName] eq "SCD"} {
            set pin [sta_pin $load]
            if {[get_property $pin slack_max] >= 0.0 || [get_property $pin slack_min] < 0.40} {
              continue
            }
            foreach cell $cells {
              if {[regexp {__dlygate4sd[23]_1$} [[$cell getMaster] getName]]} {
                $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd1_1]
                lappend changed [[input_of $cell] getNet] [output_net $cell]
                incr shortened
              }
            }
          } elseif {[regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]] && [llength $cells] < 8} {
            lappend paths [list [output_net $inst] [concat $cells [list $inst]]]
          }
        }
      }
    }
    puts "shortened $shortened delay cells on scan inputs that missed setup"
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$round == 2 && ($removed > 0 || [llength $resized] > 0)} {
    mend_setup_and_hold
    set_case_analysis 0 [get_ports scan_en]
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
  # A cell that repair gave another size counts as resized, since a wider
  # one left in place would overlap its neighbours.
  set locked {}
  foreach name $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master_before($name) && $inst ni $resized} {
      lappend resized $inst
      lappend changed {*}[lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? [$iterm getNet] : [continue]}}]
    }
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
    if {$net eq "NULL"} {
      continue
    }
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

# Wire the spare outputs' stubs
draw_spare_stubs

write_stage 8_clock_eco
write_def $::env(DESIGN_DIR)/final.def
write_verilog $::env(DESIGN_DIR)/final.v

# Time on sign-off's extraction
# 8_clock_eco.spef is the ss extraction, which the clock report reads.
read_signoff_wires
timing_judgement
file copy -force $wires_dir/ss_100C_1v60.spef $::env(DESIGN_DIR)/8_clock_eco.spef
report_stage 8_clock_eco
