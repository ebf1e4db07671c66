# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set core [$block getCoreArea]

# Gates of each group, and the flops of each clock domain
set group_gates {inv_2 inv_2 buf_2 nand2_1 nand2_1 nor2_1 nor2_1 nand3_1 and2_1 xor2_1 a21oi_1 o21ai_1 a22oi_1 mux2_1}
set spare_flop_count {core 12 half 4 quarter 8 ring 4}
set flops_per_group {core 2 half 2 quarter 1 ring 4}
set flop_master sky130_fd_sc_hd__sdfxtp_1

# Find where groups may not stand
# Macros keep 40 um clear, which also keeps groups out of the bank channels
# and the channels of the memory group, and the keep-out keeps the same.
set clear [expr {40 * $dbu}]
set keepout_dbu [expr {int($::env(KEEPOUT) * $dbu)}]
set forbidden [list [list 0 0 [expr {$keepout_dbu + $clear}] [expr {$keepout_dbu + $clear}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend forbidden [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
      [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
}

proc free_of {x0 y0 x1 y1} {
  foreach box $::forbidden {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

# Bound the resequencer and the register block
# Their middle 80% of cells, by each axis, gets groups at half the pitch.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(resequencer|registers)\.} [$inst getName]]} {
    lassign [inst_xy $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set dense [list [lindex $xs [expr {$count / 10}]] [lindex $ys [expr {$count / 10}]] \
  [lindex $xs [expr {$count * 9 / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
puts [format "dense spare area x %.0f-%.0f, y %.0f-%.0f um" [expr {[lindex $dense 0] / double($dbu)}] \
  [expr {[lindex $dense 2] / double($dbu)}] [expr {[lindex $dense 1] / double($dbu)}] [expr {[lindex $dense 3] / double($dbu)}]]

# Lay out the group sites
# The regular grid starts half a pitch inside the core, and the dense grid
# adds the points halfway between its own.
set group_width [expr {24 * $dbu}]
set group_height [expr {3 * 2720}]
set sites {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch / 2}]} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch / 2}]} {
    set on_grid [expr {(($x - [$core xMin] - $pitch / 2) % $pitch) == 0 && (($y - [$core yMin] - $pitch / 2) % $pitch) == 0}]
    set halfway [expr {(($x - [$core xMin]) % $pitch) == 0 && (($y - [$core yMin]) % $pitch) == 0}]
    lassign $dense dense_x0 dense_y0 dense_x1 dense_y1
    set inside [expr {$x >= $dense_x0 && $x <= $dense_x1 && $y >= $dense_y0 && $y <= $dense_y1}]
    if {!($on_grid || ($halfway && $inside))} {
      continue
    }
    if {$x + $group_width > [$core xMax] - $clear || $y + $group_height > [$core yMax] - 2 * 2720} {
      continue
    }
    if {[free_of $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]} {
      lappend sites [list $x $y]
    }
  }
}
puts "spare groups: [llength $sites] at a pitch of $::env(SPARE_PITCH) um, half that in the dense area"

# Map the sites that fixed cells take
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {row_y x0 x1} {
  if {![dict exists $::taken $row_y]} {
    return 1
  }
  foreach span [dict get $::taken $row_y] {
    lassign $span left right
    if {$x0 < $right && $x1 > $left} {
      return 0
    }
  }
  return 1
}

# Place one fixed cell at the first free sites from x on a row
# A site is left free on each side, so that pins keep their access and the
# stubs their spacing.
proc place_fixed {inst row x limit} {
  set site [[$row getSite] getWidth]
  set box [$row getBBox]
  set row_y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  while {$x + $width + $site <= $limit} {
    if {[site_free $row_y [expr {$x - $site}] [expr {$x + $width + $site}]]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::taken $row_y [list $x [expr {$x + $width}]]
      return [expr {$x + $width + $site}]
    }
    incr x $site
  }
  return ""
}

# Make the gate groups
# Every gate input is tied low by the group's tie cell, whose high output is
# kept for a later change. Gates, ties and their nets are kept from repair.
set made 0
set group_index 0
set group_rows {}
foreach site $sites {
  lassign $site x y
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / 2720) * 2720}]
  set low [odb::dbNet_create $block spare_${group_index}_low]
  set masters [concat conb_1 $group_gates]
  set names {}
  set count_of {}
  foreach master_name $masters {
    dict incr count_of $master_name
    lappend names spare_${group_index}_${master_name}_[expr {[dict get $count_of $master_name] - 1}]
  }
  set cursor $x
  set used_rows {}
  foreach master_name $masters name $names {
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master_name] $name]
    while {1} {
      if {![dict exists $rows $row_y]} {
        error "spare group $group_index runs off the rows at $row_y"
      }
      set next [place_fixed $inst [dict get $rows $row_y] $cursor [expr {$x + $group_width}]]
      if {$next ne ""} {
        set cursor $next
        break
      }
      incr row_y 2720
      set cursor $x
    }
    if {$row_y ni $used_rows} {
      lappend used_rows $row_y
    }
    join_fence $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      } elseif {$master_name eq "conb_1" && [$mterm getName] eq "LO"} {
        $iterm connect $low
      } else {
        set out [odb::dbNet_create $block ${name}_[string tolower [$mterm getName]]]
        $iterm connect $out
        $out setDoNotTouch 1
        lassign [stub_shape $inst [$mterm getName]] via_x via_y end_y
        foreach box [stub_boxes $via_x $via_y $end_y] {
          odb::dbObstruction_create $block [$tech findLayer met1] {*}$box
        }
      }
    }
    $inst setDoNotTouch 1
    incr made
  }
  lappend group_rows [list $group_index $x [lindex $used_rows 0] $cursor]
  incr group_index
}
puts "made $made spare gates in $group_index groups"

# Find each domain's flops
set sinks {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain ne ""} {
    dict lappend sinks $domain [inst_xy $inst]
  }
}

proc domain_root {domain} {
  set mux [[ord::get_db_block] findInst u_clock_reset.u_${domain}_mux.u_cell]
  return [[$mux findITerm X] getNet]
}

# Give the groups that stand among a domain's flops that domain's spare flops
# A group qualifies for a domain with at least 8 of its flops within 100 um,
# and groups of one domain stand at least a pitch apart. Each spare flop goes
# to the middle of the eight nearest flops, so it adds no reach to the tree.
# A domain that finds too few groups tries again within 150 and then
# 200 um, since a change elsewhere can leave its registers between groups.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops_made {}
foreach {domain wanted} $spare_flop_count {
  set per_group [dict get $flops_per_group $domain]
  foreach reach_um {100 150 200} {
    set reach [expr {$reach_um * $dbu}]
    set ranked {}
    foreach group $group_rows {
      lassign $group index gx gy
      set gx [expr {$gx + $group_width / 2}]
      set near {}
      foreach point [dict get $sinks $domain] {
        lassign $point px py
        set distance [expr {hypot($px - $gx, $py - $gy)}]
        if {$distance <= $reach} {
          lappend near [list $distance $px $py]
        }
      }
      if {[llength $near] >= 8} {
        lappend ranked [list [llength $near] $index $gx $gy [lrange [lsort -real -index 0 $near] 0 7]]
      }
    }
    set picks {}
    set capacity 0
    foreach candidate [lsort -integer -decreasing -index 0 $ranked] {
      lassign $candidate near_count index gx gy nearest
      set apart 1
      foreach other $picks {
        if {hypot([lindex $other 2] - $gx, [lindex $other 3] - $gy) < $pitch} {
          set apart 0
        }
      }
      if {!$apart} {
        continue
      }
      lappend picks $candidate
      incr capacity $per_group
      if {$capacity >= $wanted} {
        break
      }
    }
    if {$capacity >= $wanted} {
      break
    }
  }
  set placed 0
  foreach candidate $picks {
    lassign $candidate near_count index gx gy nearest
    set sum_x 0
    set sum_y 0
    foreach point $nearest {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    for {set k 0} {$k < $per_group && $placed < $wanted} {incr k} {
      set name spare_${index}_${domain}_flop_$k
      set inst [odb::dbInst_create $block [$db findMaster $flop_master] $name]
      $inst setLocation [expr {$sum_x / 8 + $k * 10 * $dbu}] [expr {$sum_y / 8}]
      $inst setPlacementStatus PLACED
      join_fence $inst
      [$inst findITerm CLK] connect [domain_root $domain]
      [$inst findITerm D] connect [$block findNet spare_${index}_low]
      [$inst findITerm SCE] connect $scan_enable
      incr placed
      lappend flops_made $name
    }
  }
  puts "made $placed spare $domain flops, in groups with 8 of its flops within $reach_um um"
  if {$placed < $wanted} {
    error "only $placed of $wanted spare $domain flops found a group among that domain's flops"
  }
}

# Keep the tie nets from repair
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Join the spares to the supplies
global_connect
