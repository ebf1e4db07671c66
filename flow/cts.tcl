# Clock trees

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_common.tcl
read_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__*_0}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repeat a trunk only beyond 3.5 mm
# A repeater costs more than the slew of an unbroken trunk at these
# lengths. The longest core trunk, about 3.0 mm to the resequencer's
# north-east corner, came out 0.33 ns later with a repeater than the next
# one, 100 um shorter, without.
set repeater_spacing 3500.0
set trunk_master sky130_fd_sc_hd__clkbuf_16


# Keep the divider outputs free of repair buffers
# The divider's other loads (its own feedback and the next scan flop) move
# behind a buffer, so that hold repair can still reach them.
foreach domain {half quarter} {
  set divided [[[clock_mux $domain] findITerm A0] getNet]
  $divided setDoNotTouch 0
  set driver [[driver_iterm $divided] getInst]
  if {![[$driver getMaster] isSequential]} {
    error "the $domain mux is fed by [$driver getName], not by its divider flop"
  }
  set others {}
  foreach iterm [$divided getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne [clock_mux $domain]} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    lassign [center_of $driver] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] ${domain}_divider_loads]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    if {[$driver getGroup] ne "NULL"} {
      [$driver getGroup] addInst $buffer
    }
    set net [odb::dbNet_create $block ${domain}_divider_loads_net]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $divided
    [$buffer findITerm X] connect $net
  }
  $divided setDoNotTouch 1
}

# Place a clock buffer and give it a new output net
# The net takes a suffix because a written netlist can't hold a wire and an
# instance of one name.
set trunk_cells {}
proc clock_buffer {master_name name x y input_net} {
  global block dbu trunk_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set master [$inst getMaster]
  set x [expr {int($x * $dbu - [$master getWidth] / 2)}]
  set y [expr {int($y * $dbu - [$master getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_fence $inst
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend trunk_cells $inst
  return $net
}


# Run a buffered wire from one point to another
# Repeaters go along an L, first along y, at most the repeater spacing apart.
proc trunk_wire {name net from to} {
  global repeater_spacing trunk_master
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set y $y1
      set step [expr {$along - abs($y1 - $y0)}]
      set x [expr {$x0 + ($x1 > $x0 ? $step : -$step)}]
    }
    set net [clock_buffer $trunk_master ${name}_repeater$index $x $y $net]
  }
  return $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Split loads into groups by place
# Each point is {x y cap item}. A group is halved across its longer side
# until it has at most the given count of loads and its estimated net, pins
# and wire, stays under the given capacitance.
set wire_cap_per_um 0.00016

proc group_cap {points} {
  global wire_cap_per_um
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {max($width + $height, 0.75 * sqrt([llength $points] * $width * $height))}]
  set pins [tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 2}]]
  return [expr {$pins + $wire * $wire_cap_per_um}]
}

proc split_groups {points max_count max_cap} {
  if {[llength $points] <= 1 || ([llength $points] <= $max_count && [group_cap $points] <= $max_cap)} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_cap] \
                 [split_groups [lrange $sorted $half end] $max_count $max_cap]]
}

# Split loads by place, never across the bank column
# A bank blocks the routing layers, so a net from one bank channel to
# another, or from a channel to the logic beside the column, runs round a
# bank and is far longer than its box. Loads in different channels, and on
# either side of the column, are therefore split first.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    set box [$inst getBBox]
    lappend bank_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set bank_boxes [lsort -real -index 1 $bank_boxes]

proc bank_zone {x y} {
  global bank_boxes
  set column_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
  set column_x1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
  if {$x < $column_x0} {
    return west
  }
  if {$x > $column_x1} {
    return east
  }
  set zone 0
  foreach box $bank_boxes {
    if {$y < [lindex $box 1]} {
      return channel$zone
    }
    incr zone
  }
  return channel$zone
}

proc zoned_groups {points max_count max_cap} {
  array set zones {}
  foreach point $points {
    lappend zones([bank_zone [lindex $point 0] [lindex $point 1]]) $point
  }
  set groups {}
  foreach zone [lsort [array names zones]] {
    lappend groups {*}[split_groups $zones($zone) $max_count $max_cap]
  }
  return $groups
}

# Input capacitance of a clock load, from the slow corner's view
proc load_cap {iterm} {
  set inst [$iterm getInst]
  set name "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_caps($name)]} {
    set cap 0.002
    foreach lib_pin [get_lib_pins -quiet */$name] {
      set cap [get_property $lib_pin capacitance]
    }
    set ::pin_caps($name) $cap
  }
  return $::pin_caps($name)
}

# Place of a clock load: its pin on a macro, else its cell
proc load_point {iterm} {
  global dbu
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [load_cap $iterm] $iterm]
  }
  return [list {*}[center_of [$iterm getInst]] [load_cap $iterm] $iterm]
}

# Clock gates behind which another gate stands
# Such a gate is driven one level higher in the tree, so that its
# registers, two gates deep, arrive with the rest.
proc drives_gate {iterm} {
  set inst [$iterm getInst]
  if {![is_clock_gate $inst]} {
    return 0
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach load [$gated getITerms] {
    if {![$load isOutputSignal] && [is_clock_gate [$load getInst]]} {
      return 1
    }
  }
  return 0
}

# Clock gates that drive an SRAM clock pin
# Each stands fixed at its pin from the floorplan on, and drives the pin
# alone. It joins the tree one level up, as a gate behind which a gate
# stands does: as a leaf group's load it would add a whole stage behind a
# leaf buffer.
proc drives_macro {inst} {
  if {![is_clock_gate $inst]} {
    return 0
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach load [$gated getITerms] {
    if {![$load isOutputSignal] && [[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc joins_level_one {iterm} {
  return [expr {[drives_gate $iterm] || [drives_macro [$iterm getInst]]}]
}

# Put a gate into the fence where it now stands
# A bare gate joined the fence that its neighbours voted for at the
# floorplan, but a gate whose registers lie outside that fence must leave it,
# or legalizing pulls it back far from them.
proc refence {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [center_of $inst] x y
    set inside 0
    foreach fence [[$group getRegion] getBoundaries] {
      if {$x * $dbu >= [$fence xMin] && $x * $dbu <= [$fence xMax] && $y * $dbu >= [$fence yMin] && $y * $dbu <= [$fence yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $group removeInst $inst
    }
  }
  join_fence $inst
}

# Copy the large clock gates
# A gate copy drives at most six registers next to it: the clock pins behind
# a gate with eight or more registers broke the slew limit at the typical
# corner. Each copy has the same clock, enable and test enable.
set gate_copies 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [drives_macro $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [load_point $iterm]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  set first 1
  foreach members [zoned_groups $points 6 0.035] {
    lassign [middle $members] x y
    if {$first} {
      set first 0
      set master [$inst getMaster]
      $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy[incr gate_copies]]
    set master [$copy getMaster]
    $copy setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $copy
    }
    refence $copy
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block [$copy getName]_net]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 3]
      $iterm disconnect
      $iterm connect $copy_net
    }
  }
}
puts "made $gate_copies copies of clock gates"

# Move each clock gate to the middle of its registers
# Placement leaves many gates hundreds of microns from their registers, or
# outside the fence of their lane, and the gated wire then costs more than
# the enable path that the gate moves away from.
set moved 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [drives_macro $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [center_of [$iterm getInst]]
    }
  }
  lassign [middle $points] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
  refence $inst
  incr moved
}
puts "moved $moved clock gates to their registers"

# Order loads by their distance from a point, nearest first
proc compare_distance {point a b} {
  set distance_a [distance $point [center_of [$a getInst]]]
  set distance_b [distance $point [center_of [$b getInst]]]
  return [expr {$distance_a < $distance_b ? -1 : ($distance_a > $distance_b ? 1 : 0)}]
}

# Build each tree from its leaves up
# The sinks are grouped by place into leaf groups, each behind a buffer at
# its middle, and those buffers are grouped again, level by level, until a
# few remain. The loads of each net are bounded in count and capacitance, so
# that every level costs about the same and no slew grows along the tree.
# Each of the last buffers gets a root buffer beside the mux and a trunk to
# it, so the mux drives only short wires and the divider flops stay alone
# on the core mux output.
set dividers [divider_flops]
foreach divider $dividers {
  $divider swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4]
}
# Use inverters on the two levels above the leaves
# A clkinv_16 stage takes about 0.2 ns less than a clkbuf_16 stage at the
# slow corner, so a pair of them saves about 0.4 ns on every sink. The pair
# keeps the clock's sense, and every tree must therefore have exactly two
# levels above its leaf buffers. The core tree stops at up to 24 roots to
# get there, and the divided trees at up to 8. An inverter's input takes
# five times the capacitance of a clkbuf_16's, so the top level takes more.
# Every level keeps the loads of each bank channel apart, as the leaves
# do. With mixed upper groups, clock nets of several subtrees crossed the
# west mouth of a channel beside the lane writer's nets, and repair buffers
# there were routed round the bank and broke the slew limit.
set upper_master sky130_fd_sc_hd__clkinv_16
array set root_limit {core 24 half 8 quarter 8}
foreach domain {core half quarter} {
  set mux [clock_mux $domain]
  $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
  set root_net [output_net $mux]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $dividers} {
      continue
    }
    lappend loads $iterm
  }
  set level 0
  set deep {}
  while {$level == 0 || [llength $loads] > $root_limit($domain)} {
    if {$level == 0} {
      set deep [lmap iterm $loads {expr {[joins_level_one $iterm] ? $iterm : [continue]}}]
      set loads [lmap iterm $loads {expr {$iterm in $deep ? [continue] : $iterm}}]
    }
    set points [lmap iterm $loads {load_point $iterm}]
    if {$level == 0} {
      set groups [zoned_groups $points 16 0.07]
    } else {
      set groups [zoned_groups $points 8 [expr {$level == 1 ? 0.25 : 0.35}]]
    }
    set next {}
    set index 0
    foreach members $groups {
      lassign [middle $members] x y
      set master [expr {$level > 0 ? $upper_master : ([group_cap $members] > 0.035 ? $trunk_master : "sky130_fd_sc_hd__clkbuf_8")}]
      set net [clock_buffer $master clock_${domain}_level${level}_$index $x $y $root_net]
      set buffer [lindex $trunk_cells end]
      foreach member $members {
        set iterm [lindex $member 3]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [$buffer findITerm A]
      incr index
    }
    puts [format "clock %s level %d: %d loads in %d groups" $domain $level [llength $loads] [llength $groups]]
    set loads $next
    if {$level == 0} {
      lappend loads {*}$deep
      puts "clock $domain: [llength $deep] gates with gates or an SRAM pin behind them join level 1"
    }
    incr level
  }
  if {$level != 3} {
    error "clock $domain has [expr {$level - 1}] inverting levels, so its sinks would see an inverted clock"
  }
  set root [center_of $mux]

  # Feed the nearer core roots through one buffer beside the mux
  # The divider flops share the core mux output with the roots, and eight
  # loads there gave their clock pins a slew over the limit, while each one
  # more delays the divided trees. Four roots stay on the mux, and the rest
  # move behind a buffer. Which four is decided once the tree is timed.
  set loads [lsort -command [list compare_distance $root] $loads]
  set mux_roots 4
  set near_count [expr {$domain eq "core" ? [llength $loads] - $mux_roots : 0}]
  if {$near_count > 1} {
    set near_feed [clock_buffer $trunk_master clock_core_feed [lindex $root 0] [expr {[lindex $root 1] + 8.0}] $root_net]
  }
  set index 0
  foreach iterm $loads {
    set target [center_of [$iterm getInst]]
    set name clock_${domain}_root$index
    set feed [expr {$index < $near_count && $near_count > 1 ? $near_feed : $root_net}]
    set net [clock_buffer $trunk_master $name [lindex $root 0] [expr {[lindex $root 1] + 16.0}] $feed]
    set wire [trunk_wire $name $net $root $target]
    $iterm disconnect
    $iterm connect $wire
    puts [format "clock %s root %d: %.0f um to the buffer at %.0f %.0f" $domain $index [distance $root $target] {*}$target]
    incr index
  }
}

keep_fenced
detailed_placement
puts "placed [llength $trunk_cells] trunk and leaf buffers"

# Give the trunks double width and spacing
# The farthest sinks of each tree sit at the end of a trunk of up to 3 mm,
# whose wire resistance sets the insertion delay there, and on the router's
# extraction those trunks came out 0.1 to 0.2 ns later than the tree stage
# had estimated.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set wide_trunks 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(core|half|quarter)_root\d+(_repeater\d+)?$} [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[output_net $inst] getName]
    incr wide_trunks
  }
}
puts "widened $wide_trunks trunks"

# Build the ring tree from its own root
clock_tree_synthesis -clk_nets [[output_net [clock_mux ring]] getName] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -apply_ndr none -no_inverters
set_propagated_clock [all_clocks]
keep_fenced
detailed_placement
estimate_parasitics -placement

# Put the slowest core roots on the mux
# Distance alone ranks the roots poorly, because a root's subtree can be
# deep or heavily loaded. The roots whose sinks arrive latest move from the
# feed buffer to the mux, as many as the mux drives.
if {[info exists near_feed]} {
  set feed_net [output_net $near_feed]
  set ranked {}
  foreach iterm [concat [$feed_net getITerms] [[output_net [clock_mux core]] getITerms]] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clock_core_root* [$inst getName]]} {
      continue
    }
    set latest 0.0
    foreach {net sinks} [clock_sinks [output_net $inst]] {
      foreach sink $sinks {
        set latest [expr {max($latest, [late_arrival $sink] - [late_arrival $iterm])}]
      }
    }
    lappend ranked [list $iterm $latest]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set index 0
  foreach entry $ranked {
    lassign $entry iterm below
    $iterm disconnect
    $iterm connect [expr {$index < $mux_roots ? [output_net [clock_mux core]] : $feed_net}]
    puts [format "clock core root %s: %.3f ns below it, on the %s" [[$iterm getInst] getName] $below [expr {$index < $mux_roots ? "mux" : "feed"}]]
    incr index
  }
  estimate_parasitics -placement
}

proc domain_spread {domain} {
  set low 1e9
  set high -1e9
  set latest ""
  foreach group [leaf_groups $domain] {
    set low [expr {min($low, [lindex $group 2])}]
    if {[lindex $group 4] > $high} {
      set high [lindex $group 4]
      set latest [[[lindex $group 1 0] getInst] getName]
    }
  }
  return [list $low $high $latest]
}

foreach domain {core half quarter} {
  puts [format "clock %s before balancing: %.3f to %.3f ns, latest at %s" $domain {*}[domain_spread $domain]]
}

# Set a window for each related clock
# The core window ends at the core insertion target less a margin. The
# divided trees start after the divider flops and their second mux, and
# their window ends at their latest group. Where every tree ends before the
# core target, one window serves all three. A window that a group already
# passes moves up to end there, so that skew stays small even though
# insertion is missed.
proc latest_arrival {domain} {
  return [tcl::mathfunc::max {*}[lmap group [leaf_groups $domain] {lindex $group 4}]]
}
set core_target 3.45
set divided_end [expr {max([latest_arrival half], [latest_arrival quarter])}]
set core_end [expr {max([latest_arrival core], min($core_target, $divided_end))}]
set divided_end [expr {max($divided_end, $core_end)}]
array set window [list core [list [expr {$core_end - 0.45}] $core_end]]
foreach domain {half quarter} {
  set window($domain) [list [expr {$divided_end - 0.45}] $divided_end]
}
puts [format "balancing core to %.3f to %.3f ns, half and quarter to %.3f to %.3f ns" {*}$window(core) {*}$window(half)]

# Raise the window of core registers on crossings
# A core register that faces a late divided one needs a later clock than
# the core window's start. Each such register gets a floor from its
# partner's arrival, where an early partner counts as padded to the middle
# of its window.
set divided_middle [expr {[lindex $window(half) 0] + 0.2}]
foreach pair [crossing_skews 0.0] {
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
puts "[array size floor] core registers on crossings have a raised window"

# Pad early leaf groups to the middle of their window
for {set round 0} {$round < 12} {incr round} {
  set inserted 0
  foreach domain {core half quarter} {
    lassign $window($domain) window_low high
    foreach group [leaf_groups $domain] {
      lassign $group net sinks earliest mean latest
      set low $window_low
      foreach iterm $sinks {
        if {[info exists floor($iterm)]} {
          set low [expr {min(max($low, $floor($iterm)), $high - 0.1)}]
        }
      }
      set middle [expr {($low + $high) / 2.0}]
      if {$earliest >= $low + 0.03} {
        continue
      }
      if {[llength [pad_group $net $sinks [expr {$middle - $mean}] [expr {$high - $latest}] clock_pad]]} {
        incr inserted
      }
    }
  }
  puts "balancing round $round: $inserted cells"
  if {$inserted == 0} {
    break
  }
  keep_fenced
  detailed_placement
  estimate_parasitics -placement
}

# Pad the early end of each wide crossing
# The windows of the core and divided trees overlap only in part, so a core
# register early in its window can face a divided one late in its own. The
# early register's group is padded towards its partner, as far as its
# window allows.
# Where the group has no room, its early registers alone are padded.
for {set round 0} {$round < 4} {incr round} {
  array unset wanted
  array unset early_sinks
  foreach pair [crossing_skews 0.5] {
    lassign $pair launch capture skew
    set early [expr {$skew < 0 ? $launch : $capture}]
    set net [$early getNet]
    set deficit [expr {abs($skew) - 0.35}]
    if {![info exists wanted($net)] || $wanted($net) < $deficit} {
      set wanted($net) $deficit
    }
    if {![info exists early_sinks($net)] || $early ni $early_sinks($net)} {
      lappend early_sinks($net) $early
    }
  }
  set inserted 0
  foreach domain {core half quarter} {
    lassign $window($domain) low high
    foreach group [leaf_groups $domain] {
      lassign $group net sinks earliest mean latest
      if {![info exists wanted($net)]} {
        continue
      }
      if {[llength [pad_group $net $sinks $wanted($net) [expr {$high - $latest}] clock_pad]]} {
        incr inserted
        continue
      }
      set subset $early_sinks($net)
      if {[llength $subset] == [llength $sinks]} {
        continue
      }
      set subset_latest [tcl::mathfunc::max {*}[lmap iterm $subset {late_arrival $iterm}]]
      if {[llength [pad_group $net $subset $wanted($net) [expr {$high - $subset_latest}] clock_pad]]} {
        incr inserted
      }
    }
  }
  puts "crossing round $round: [array size wanted] groups on wide crossings, $inserted padded"
  if {$inserted == 0} {
    break
  }
  keep_fenced
  detailed_placement
  estimate_parasitics -placement
}
foreach domain {core half quarter} {
  puts [format "clock %s after balancing: %.3f to %.3f ns, latest at %s" $domain {*}[domain_spread $domain]]
}

# Build the scan clock feed
# In shift every tree runs on clk_scan, whose pin stands on the north edge
# beside the ring node, while the other muxes sit beside clk_core. A trunk
# takes the pin to those muxes, and delay cells hold back the ring mux, so
# that the ring registers are clocked with the rest in shift, as the port
# budgets and the output hold of that mode need. In functional mode no mux
# selects this input.
set scan_port_net [[$block findBTerm clk_scan] getNet]
set scan_buffer [[lindex [lmap iterm [$scan_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]

# Give the pin a buffer of its own where repair left an inverter there
# Placement repair can rebuffer the scan clock net with inverter pairs, which
# it times as data in functional mode. An inverter cannot take the buffer's
# master, and a feed that started on it clocked every register on the falling
# edge in shift. The new buffer takes the inverter's place, and the walk below
# removes the inverter with the rest of the placed feed.
if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$scan_buffer getMaster] getName]]} {
  set port_load $scan_buffer
  set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] clock_scan_port]
  $scan_buffer setLocation {*}[$port_load getLocation]
  $scan_buffer setPlacementStatus PLACED
  [$scan_buffer findITerm A] connect $scan_port_net
  set port_buffered [odb::dbNet_create $block clock_scan_port_net]
  $port_buffered setSigType CLOCK
  [$scan_buffer findITerm X] connect $port_buffered
  puts "gave clk_scan a buffer of its own in place of [$port_load getName] ([[$port_load getMaster] getName])"
}
# Drive the unbroken trunk as strongly as the core trunks
# A clkbuf_8 left the 2.3 mm trunk over the slew margin, so the repair of
# the routing stage put buffers on it after the delays below were set, and
# the ring registers were then clocked 1.7 ns ahead of the mean in shift.
$scan_buffer swapMaster [[ord::get_db] findMaster $trunk_master]
set scan_net [output_net $scan_buffer]
set old_feed {}
foreach domain {core half quarter ring} {
  set driver [driver_iterm [[[clock_mux $domain] findITerm A1] getNet]]
  while {$driver ne "NULL" && [$driver getInst] ne $scan_buffer} {
    set inst [$driver getInst]
    if {$inst ni $old_feed} {
      lappend old_feed $inst
    }
    set driver [driver_iterm [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]]
  }
}
foreach domain {core half quarter ring} {
  [[clock_mux $domain] findITerm A1] disconnect
}
foreach inst $old_feed {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "removed [llength $old_feed] buffers of the placed scan clock net"

set scan_pin [center_of $scan_buffer]
set south [center_of [clock_mux core]]
set wire [trunk_wire scan_clock_south $scan_net $scan_pin $south]
set south_net [clock_buffer $trunk_master scan_clock_south [lindex $south 0] [expr {[lindex $south 1] + 16.0}] $wire]
foreach domain {core half quarter} {
  [[clock_mux $domain] findITerm A1] connect $south_net
}
[[clock_mux ring] findITerm A1] connect $scan_net

# Estimate each domain's mean clock arrival in shift
# A probe clock on the scan pin gives the arrival at each mux's scan input,
# and the functional trees give the rest from the mux input on, which shift
# shares. The probe is removed again, so no mode's constraints change here.
proc shift_mean {domains} {
  set total 0.0
  set count 0
  foreach domain $domains {
    set mux [clock_mux $domain]
    set scan_arrival [get_property [sta_pin [$mux findITerm A1]] arrival_max_rise]
    set functional [get_property [sta_pin [$mux findITerm A0]] arrival_max_rise]
    foreach {net sinks} [clock_sinks [output_net $mux]] {
      foreach iterm $sinks {
        set total [expr {$total + [late_arrival $iterm] - $functional + $scan_arrival}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

# Delay the scan input of each other mux to the core tree's arrival
# Without the divider flops the divided trees are about 1.3 ns early in
# shift, and the ring tree about 3 ns.
array set shift_delays {half 0 quarter 0 ring 0}
for {set round 0} {$round < 8} {incr round} {
  keep_fenced
  detailed_placement
  estimate_parasitics -placement
  create_clock -name scan_probe -period 50.0 [get_ports clk_scan]
  set_propagated_clock [get_clocks scan_probe]
  set target [shift_mean core]
  foreach domain {half quarter ring} {
    set shift_arrival($domain) [shift_mean $domain]
  }
  delete_clock [get_clocks scan_probe]
  puts [format "shift clock: core registers at %.3f ns, half %.3f, quarter %.3f, ring %.3f" \
    $target $shift_arrival(half) $shift_arrival(quarter) $shift_arrival(ring)]
  set inserted 0
  foreach domain {half quarter ring} {
    set deficit [expr {$target - $shift_arrival($domain)}]
    if {$deficit < 0.25} {
      continue
    }
    set mux_input [[clock_mux $domain] findITerm A1]
    set upstream [$mux_input getNet]
    lassign [center_of [clock_mux $domain]] x y
    set name scan_clock_${domain}_delay$shift_delays($domain)
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [pad_cell $deficit]] $name]
    $delay setLocation [expr {int($x * $dbu)}] [expr {int(($y + 10.0 * ($shift_delays($domain) + 1)) * $dbu)}]
    $delay setPlacementStatus PLACED
    join_fence $delay
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $mux_input disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm X] connect $delayed
    $mux_input connect $delayed
    incr shift_delays($domain)
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "delayed the scan inputs of the muxes by $shift_delays(half) (half), $shift_delays(quarter) (quarter) and $shift_delays(ring) (ring) cells"

keep_scan_feed

# Keep the tree as built
# Repair would otherwise buffer or resize the gated nets and undo the
# balance.
proc hold_tree {net} {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_clock_gate $inst] && ![is_clock_repeater $inst]} {
      continue
    }
    $inst setDoNotTouch 1
    set next [output_net $inst]
    if {$next ne "NULL" && ![$next isDoNotTouch]} {
      hold_tree $next
    }
  }
}
foreach domain {core half quarter} {
  hold_tree [output_net [clock_mux $domain]]
}
write_db $::env(DESIGN_DIR)/5_cts_tree.odb

# Time with the built tree and repair at both corners
# The port budgets follow the tree's mean arrivals, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -case_ports
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05

# Repair slew again behind the hold buffers
# A hold buffer of the smallest drive can land on a long net, such as an
# SRAM address, and break the slew limit there.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -case_ports
buffer_bare_ports
keep_fenced
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_cts
write_stage 5_cts
