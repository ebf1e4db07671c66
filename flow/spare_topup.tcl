# Spare top-up

set topup_started [clock milliseconds]

# Add groups where registers left the reach
# The spares are made among the first placement, and the incremental
# placement with the chain wires and the port buffers still moves
# registers: three egress output registers once ended 193 to 204 um from
# their nearest group, and two lane-4 page manager registers 455 and 473 um
# from the nearest core spare flop. The registers are binned where they now
# stand, and the reach less 20 um for groups and 50 um for flops leaves room
# for the legalizers, which still move them by a few um.
set group_reach [expr {($::env(SPARE_REACH) - 20) * $dbu}]
set groups_before [llength $sites]
bin_registers
set topup_left_out [cover_open_bins]
make_groups $groups_before
puts [format "spare top-up: %d groups added, %d registers beyond %.0f um of a group where none fits" \
  [expr {[llength $sites] - $groups_before}] $topup_left_out [expr {double($group_reach) / $dbu}]]

# Add flops where registers left the reach
# Distances are Manhattan, between the centres of the register and the flop,
# which is never less than the gap between their outlines that the check
# measures.
set topup_flop_reach [expr {($::env(SPARE_FLOP_REACH) - 50) * $dbu}]
set chain_file_name $::env(DESIGN_DIR)/scan_chains.txt
set stream [open $chain_file_name]
set chain_lines [split [string trimright [read $stream] \n] \n]
close $stream

proc topup_flop_points {domain} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_\\d+_${domain}_flop_\\d+\$" [$inst getName]]} {
      lappend points [list [$inst getName] {*}[inst_xy $inst]]
    }
  }
  return $points
}

proc nearest_distance {points x y} {
  set best ""
  foreach point $points {
    lassign $point name px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Chain a new flop after the nearest scan flop of its domain
# The predecessor must feed a flop, not a scan_out port, so that the chain
# keeps its end.
proc join_chain {flop domain} {
  lassign [inst_xy $flop] x y
  set best ""
  set best_distance ""
  foreach inst $::domain_flops($domain) {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set successor ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set successor $iterm
      }
    }
    if {$successor eq ""} {
      continue
    }
    lassign [inst_xy $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $inst $successor]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop of the $domain domain to chain [$flop getName] after"
  }
  lassign $best previous successor
  set scd [$flop findITerm SCD]
  if {[$scd getNet] ne "NULL"} {
    $scd disconnect
  }
  $scd connect [[$previous findITerm Q] getNet]
  $successor disconnect
  $successor connect [output_net $flop]
  lappend ::domain_flops($domain) $flop

  # The chain list: the new flop follows its predecessor
  set previous_line "  [$previous getName]"
  set index [lsearch -exact $::chain_lines $previous_line]
  if {$index < 0} {
    error "[$previous getName] is in no chain of $::chain_file_name"
  }
  set ::chain_lines [linsert $::chain_lines [expr {$index + 1}] "  [$flop getName]"]
  for {set header $index} {$header >= 0} {incr header -1} {
    if {[regexp {^(chain .* length )(\d+)$} [lindex $::chain_lines $header] -> head length]} {
      lset ::chain_lines $header "$head[expr {$length + 1}]"
      break
    }
  }
}

# The tie nets are kept from repair again once the flops' D pins are on them.
proc keep_tie_nets {keep} {
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_\d+_low$} [$net getName]]} {
      $net setDoNotTouch $keep
    }
  }
}
# Each register where it stands, by domain. The first pass counts a register
# inside a fence of which it is no member also beyond the fence's edge, where
# the incremental placement mostly puts it; one that is still inside now
# stays there, so the flops go by where registers stand.
set anchors {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GATE]
  }
  if {$pin eq "NULL"} {
    continue
  }
  set domain [clock_domain $pin]
  if {$domain ne ""} {
    dict lappend anchors $domain [inst_xy $inst]
  }
}

keep_tie_nets 0
set flops_added 0
foreach domain {core half quarter ring} {
  set points [topup_flop_points $domain]
  set open {}
  foreach sink [dict get $anchors $domain] {
    lassign $sink x y
    if {[nearest_distance $points $x $y] > $topup_flop_reach} {
      lappend open $sink
    }
  }
  while {[llength $open]} {
    lassign [lindex $open 0] x y
    set before [topup_flop_points $domain]
    make_flop $domain $x $y
    set points [topup_flop_points $domain]
    set made_flop ""
    foreach point $points {
      if {[lsearch -exact -index 0 $before [lindex $point 0]] < 0} {
        set made_flop [$block findInst [lindex $point 0]]
      }
    }
    if {$made_flop eq ""} {
      error "spare top-up made no $domain flop near [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    join_chain $made_flop $domain
    incr flops_added
    puts [format "spare top-up: %s at %.1f %.1f for a %s register at %.1f %.1f" [$made_flop getName] \
      {*}[lmap value [inst_xy $made_flop] {expr {double($value) / $dbu}}] $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set open [lmap sink $open {
      lassign $sink sx sy
      if {[nearest_distance $points $sx $sy] <= $topup_flop_reach} {
        continue
      }
      set sink
    }]
    # A flop that stands no nearer than before cannot help this register
    if {[llength $open] && [lindex $open 0] eq [list $x $y]} {
      error "spare top-up: a new $domain flop leaves the register at [expr {$x / $dbu}] [expr {$y / $dbu}] out of reach"
    }
  }
}
keep_tie_nets 1
set stream [open $chain_file_name w]
puts $stream [join $chain_lines \n]
close $stream
global_connect
puts [format "spare top-up: %d flops added, in %.1f s" $flops_added [expr {([clock milliseconds] - $topup_started) / 1000.0}]]
