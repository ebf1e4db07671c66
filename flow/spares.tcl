# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set started [clock milliseconds]

# Gates of each group, and the least flops of each clock domain
set group_gates {inv_2 inv_2 buf_2 nand2_1 nand2_1 nor2_1 nor2_1 nand3_1 and2_1 xor2_1 a21oi_1 o21ai_1 a22oi_1 mux2_1}
set flop_minimum {core 12 half 4 quarter 8 ring 4}
set flop_master sky130_fd_sc_hd__sdfxtp_1

# Set the reach that placement aims at
# Registers still move in the incremental placement, in repair and in the
# legalizers. Most move less than 30 um, but the page manager's lane
# registers move up to 220 um towards their lanes, so groups are placed
# 30 um and flops 200 um inside the reach that the check holds them to.
set group_reach [expr {($::env(SPARE_REACH) - 30) * $dbu}]
set flop_reach [expr {($::env(SPARE_FLOP_REACH) - 200) * $dbu}]

# Map the rows and the sites that fixed cells take
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}

proc row_at {y x} {
  if {[dict exists $::rows $y]} {
    foreach row [dict get $::rows $y] {
      set box [$row getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        return $row
      }
    }
  }
  return ""
}

set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach y [dict keys $rows] {
      if {$y + 2720 > [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Find where groups may not stand
# Macros keep 40 um clear, which also keeps groups out of the bank channels
# and the channels of the memory group, and the keep-out keeps the same. A
# group needs whole rows under it, which the write channels lack.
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

# A spare cell stands wholly inside a fence or wholly outside, and outside
# the exclusive driver rows of the write channels.
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  }
}

proc straddles {x0 y0 x1 y1} {
  foreach fence $::fences {
    lassign $fence type left bottom right top region
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom
        && ($type eq "EXCLUSIVE" || $x0 < $left || $x1 > $right || $y0 < $bottom || $y1 > $top)} {
      return 1
    }
  }
  return 0
}

proc free_of {x0 y0 x1 y1} {
  if {[straddles $x0 $y0 $x1 [expr {$y1 + 2720}]]} {
    return 0
  }
  if {$x0 < [$::core xMin] || $y0 < [$::core yMin] || $x1 > [$::core xMax] - $::clear || $y1 > [$::core yMax] - 2 * 2720} {
    return 0
  }
  foreach box $::forbidden {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  for {set y [expr {[$::core yMin] + (($y0 - [$::core yMin]) / 2720) * 2720}]} {$y < $y1 + 2720} {incr y 2720} {
    set row [row_at $y $x0]
    if {$row eq "" || [[$row getBBox] xMax] < $x1} {
      return 0
    }
  }
  return 1
}

# Tell whether a box of registers lies in reach of a box
# The farthest corner of {count left bottom right top} counts, so a box is
# in reach only when each of its registers is.
proc within {entry x0 y0 x1 y1 reach} {
  lassign $entry count left bottom right top
  expr {max(0, $x0 - $left, $right - $x1) + max(0, $y0 - $bottom, $top - $y1) <= $reach}
}

# Estimate where a register settles
# The first placement leaves cells of no fence inside the fences, and the
# next one mostly moves them out. Such a cell counts both where it stands
# and out across the nearest edge of the fence that holds it, on in that
# direction through any fence beyond, so that a core register among the
# lanes is also taken by the banks. An edge within 20 um of the keep-out or
# the core's edge leads nowhere.
proc placeable {x y} {
  set margin [expr {20 * $::dbu}]
  expr {$x > [$::core xMin] + $margin && $x < [$::core xMax] - $margin && $y > [$::core yMin] + $margin
    && $y < [$::core yMax] - $margin && !($x < $::keepout_dbu + $margin && $y < $::keepout_dbu + $margin)}
}

proc settled_xy {inst} {
  lassign [inst_xy $inst] x y
  set group [$inst getGroup]
  set own [expr {$group eq "NULL" ? "" : [$group getRegion]}]
  set direction ""
  for {set round 0} {$round < 8} {incr round} {
    set inside ""
    foreach fence $::fences {
      lassign $fence type left bottom right top region
      if {$region ne $own && $x > $left && $x < $right && $y > $bottom && $y < $top} {
        set inside $fence
        break
      }
    }
    if {$inside eq ""} {
      break
    }
    lassign $inside type left bottom right top
    if {$direction eq ""} {
      set ways [list [list west [expr {$x - $left}] [expr {$left - $::dbu}] $y] [list east [expr {$right - $x}] [expr {$right + $::dbu}] $y] \
        [list south [expr {$y - $bottom}] $x [expr {$bottom - $::dbu}]] [list north [expr {$top - $y}] $x [expr {$top + $::dbu}]]]
      foreach way [lsort -integer -index 1 $ways] {
        lassign $way name distance way_x way_y
        if {[placeable $way_x $way_y]} {
          set direction $name
          break
        }
      }
      if {$direction eq ""} {
        break
      }
    }
    switch $direction {
      west {set x [expr {$left - $::dbu}]}
      east {set x [expr {$right + $::dbu}]}
      south {set y [expr {$bottom - $::dbu}]}
      north {set y [expr {$top + $::dbu}]}
    }
  }
  set first [inst_xy $inst]
  if {$first eq [list $x $y]} {
    return [list $first]
  }
  return [list $first [list $x $y]]
}

# Bin the registers and clock gates by where they settle
# Sets bins (20 um boxes of registers), sinks (each domain's places) and
# anchors (each domain's registers) from the current placement.
proc bin_registers {} {
  set block [ord::get_db_block]
  set dbu $::dbu
  set bin [expr {20 * $dbu}]
  set bins {}
  set sinks {}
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
    foreach place [settled_xy $inst] {
      lassign $place x y
      set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
      if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] count x0 y0 x1 y1
        dict set bins $key [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      } else {
        dict set bins $key [list 1 $x $y $x $y]
      }
      if {$domain ne ""} {
        dict lappend sinks $domain [list $x $y]
      }
    }
    if {$domain ne ""} {
      dict lappend anchors $domain [list $x $y]
    }
  }
  set ::bins [dict values $bins]
  set ::sinks $sinks
  set ::anchors $anchors
}
bin_registers

# Lay the groups on a diamond lattice
# A group covers a diamond of the reach around it, and the diamonds tile
# the plane when the groups stand a reach apart in x and y on alternate
# columns. A lattice point in a forbidden area moves up to a quarter of the
# reach to the nearest free place, or is dropped, and so is a point with no
# register within twice the reach. Registers still move after this
# placement, the page manager's lane registers by over 200 um to the strip
# north of the bank column, so a point beside the registers is kept.
set group_width [expr {24 * $dbu}]
set group_height [expr {3 * 2720}]
set step [expr {$group_reach / 8}]
set sites {}
set column 0
for {set x [expr {[$core xMin] + $group_reach / 2}]} {$x < [$core xMax]} {set x [expr {$x + $group_reach}]} {
  for {set y [expr {[$core yMin] + ($column % 2 ? $group_reach * 3 / 2 : $group_reach / 2)}]} {$y < [$core yMax]} {set y [expr {$y + 2 * $group_reach}]} {
    set best ""
    foreach dx [list 0 -$step $step [expr {-2 * $step}] [expr {2 * $step}]] {
      foreach dy [list 0 -$step $step [expr {-2 * $step}] [expr {2 * $step}]] {
        set x0 [expr {$x + $dx - $group_width / 2}]
        set y0 [expr {$y + $dy - $group_height / 2}]
        if {[free_of $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
            && ($best eq "" || abs($dx) + abs($dy) < [lindex $best 0])} {
          set best [list [expr {abs($dx) + abs($dy)}] $x0 $y0]
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best shift x0 y0
    set x1 [expr {$x0 + $group_width}]
    set y1 [expr {$y0 + $group_height}]
    foreach entry $bins {
      lassign $entry count left bottom right top
      if {max(0, $x0 - $right, $left - $x1) + max(0, $y0 - $top, $bottom - $y1) <= 2 * $::env(SPARE_REACH) * $dbu} {
        lappend sites [list $x0 $y0]
        break
      }
    }
  }
  incr column
}
set lattice [llength $sites]

# Add groups where registers are left out of reach
# The open bins are taken from the south-west. Each gets the free place on
# a 10 um grid that covers it and the most other open registers. Bins in
# the bank channels find no place and are left to the check's list.
proc covers {site entry} {
  lassign $site x0 y0
  within $entry $x0 $y0 [expr {$x0 + $::group_width}] [expr {$y0 + $::group_height}] $::group_reach
}

proc apart {x0 y0} {
  foreach other $::sites {
    if {abs([lindex $other 0] - $x0) < 2 * $::group_width && abs([lindex $other 1] - $y0) < 4 * $::group_height} {
      return 0
    }
  }
  return 1
}

# Returns the count of registers that no free place can cover
proc cover_open_bins {} {
  set open {}
  foreach entry $::bins {
    set covered 0
    foreach site $::sites {
      if {[covers $site $entry]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend open $entry
    }
  }
  set open [lsort -integer -index 1 [lsort -integer -index 2 $open]]
  set grid [expr {10 * $::dbu}]
  set span [expr {2 * $::group_reach + $::group_width + $::group_height}]
  set left_out 0
  while {[llength $open]} {
    set target [lindex $open 0]
    lassign $target count left bottom right top
    set near [lmap entry $open {
      if {![within $entry $left $bottom $right $top $span]} {
        continue
      }
      set entry
    }]
    set best ""
    set most 0
    for {set x [expr {($right - $::group_reach - $::group_width) / $grid * $grid}]} {$x <= $left + $::group_reach} {incr x $grid} {
      for {set y [expr {($top - $::group_reach - $::group_height) / $grid * $grid}]} {$y <= $bottom + $::group_reach} {incr y $grid} {
        set site [list $x $y]
        if {![covers $site $target] || ![free_of $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]] || ![apart $x $y]} {
          continue
        }
        set count 0
        foreach entry $near {
          if {[covers $site $entry]} {
            incr count [lindex $entry 0]
          }
        }
        if {$count > $most} {
          set most $count
          set best $site
        }
      }
    }
    if {$best eq ""} {
      incr left_out [lindex $target 0]
      set open [lrange $open 1 end]
      continue
    }
    lappend ::sites $best
    set open [lmap entry $open {
      if {[covers $best $entry]} {
        continue
      }
      set entry
    }]
  }
  return $left_out
}
set left_out [cover_open_bins]
puts [format "spare groups: %d on a lattice of %.0f um, %d added for coverage, %d registers out of reach" \
  $lattice [expr {double($group_reach) / $dbu}] [expr {[llength $sites] - $lattice}] $left_out]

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
  set x [expr {[$box xMin] + ((max($x, [$box xMin]) - [$box xMin] + $site - 1) / $site) * $site}]
  set limit [expr {min($limit, [$box xMax])}]
  while {$x + $width + $site <= $limit} {
    if {[site_free $row_y [expr {$x - $site}] [expr {$x + $width + $site}]]
        && ![straddles $x $row_y [expr {$x + $width}] [expr {$row_y + [$box dy]}]]} {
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
set group_places {}
# Makes the groups of the sites from index first on
proc make_groups {first} {
  set block [ord::get_db_block]
  foreach site [lrange $::sites $first end] {
    lassign $site x y
    set row_y [expr {[$::core yMin] + (($y - [$::core yMin]) / 2720) * 2720}]
    set low [odb::dbNet_create $block spare_${::group_index}_low]
    set masters [concat conb_1 $::group_gates]
    set names {}
    set count_of {}
    foreach master_name $masters {
      dict incr count_of $master_name
      lappend names spare_${::group_index}_${master_name}_[expr {[dict get $count_of $master_name] - 1}]
    }
    set cursor $x
    foreach master_name $masters name $names {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name] $name]
      while {1} {
        set row [row_at $row_y $cursor]
        if {$row eq ""} {
          error "spare group $::group_index runs off the rows at $row_y"
        }
        set next [place_fixed $inst $row $cursor [expr {$x + $::group_width}]]
        if {$next ne ""} {
          set cursor $next
          break
        }
        incr row_y 2720
        set cursor $x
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
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer met1] {*}$box
          }
        }
      }
      $inst setDoNotTouch 1
      incr ::made
    }
    lappend ::group_places [list $::group_index [expr {$x + $::group_width / 2}] [expr {$y + $::group_height / 2}]]
    incr ::group_index
  }
}
make_groups 0
puts "made $made spare gates in $group_index groups"

proc domain_root {domain} {
  set mux [[ord::get_db_block] findInst u_clock_reset.u_${domain}_mux.u_cell]
  return [[$mux findITerm X] getNet]
}

# Place a domain's spare flop among its registers
# The flop goes to the middle of up to eight registers of its domain within
# 100 um of the chosen point, so that it joins a leaf that the tree already
# reaches and adds no length to a trunk. Its D pin is tied to the nearest
# group's LO net, whose buf_2 extends its reach. The flop is fixed, since
# that net would otherwise pull it towards its group in the next placement,
# by up to a millimetre at the SRAM edges.
set scan_enable [[$block findBTerm scan_en] getNet]
set flop_width [[$db findMaster $flop_master] getWidth]
set flop_index {}
proc make_flop {domain x y} {
  set nearest [lrange [lsort -integer -index 0 [lmap point [dict get $::anchors $domain] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance > 100 * $::dbu} {
      continue
    }
    list $distance {*}$point
  }]] 0 7]
  if {![llength $nearest]} {
    error "no $domain register within 100 um of a spare flop's place"
  }
  set sum_x 0
  set sum_y 0
  foreach point $nearest {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set x [expr {$sum_x / [llength $nearest]}]
  set y [expr {$sum_y / [llength $nearest]}]
  set group [lindex [lsort -integer -index 0 [lmap place $::group_places {
    list [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}] [lindex $place 0]
  }]] 0 1]
  set key [list $group $domain]
  dict incr ::flop_index $key
  set name spare_${group}_${domain}_flop_[expr {[dict get $::flop_index $key] - 1}]
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::flop_master] $name]
  set row_y [expr {[$::core yMin] + (($y - [$::core yMin]) / 2720) * 2720}]
  set placed ""
  foreach window {20 40 80 160 320} {
    set shifts 0
    for {set shift 1} {$shift * 2.72 <= $window} {incr shift} {
      lappend shifts $shift -$shift
    }
    foreach shift $shifts {
      set y_shifted [expr {$row_y + $shift * 2720}]
      if {![dict exists $::rows $y_shifted]} {
        continue
      }
      foreach row [dict get $::rows $y_shifted] {
        set placed [place_fixed $inst $row [expr {$x - $window * $::dbu}] [expr {$x + $window * $::dbu}]]
        if {$placed ne ""} {
          break
        }
      }
      if {$placed ne ""} {
        break
      }
    }
    if {$placed ne ""} {
      break
    }
  }
  if {$placed eq ""} {
    error "no free row for spare flop $name near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  join_fence $inst
  [$inst findITerm CLK] connect [domain_root $domain]
  [$inst findITerm D] connect [$block findNet spare_${group}_low]
  [$inst findITerm SCE] connect $::scan_enable
  return [list $x $y]
}

# Cover each domain's registers with its spare flops
# Registers are taken in 50 um bins of their own domain, the farthest from
# the domain's middle first, and each gets the bin middle in reach that
# covers the most registers still open. Only where registers settle gives
# bin middles, so that no flop stands in a fence that its domain has left.
# The pocket between the keep-out and the bank column gets a flop of each
# domain that the clock and reset unit clocks there first, since a flop
# among the lanes would reach it only around the keep-out.
set bank_x [expr {int($::env(BANK_X) * $dbu)}]
foreach {domain minimum} $flop_minimum {
  if {![dict exists $sinks $domain]} {
    error "no register of the $domain domain for its spare flops"
  }
  set cells {}
  set mean_x 0
  set mean_y 0
  foreach point [dict get $sinks $domain] {
    lassign $point x y
    set mean_x [expr {$mean_x + $x}]
    set mean_y [expr {$mean_y + $y}]
    set key [list [expr {$x / (50 * $dbu)}] [expr {$y / (50 * $dbu)}]]
    if {[dict exists $cells $key]} {
      lassign [dict get $cells $key] count x0 y0 x1 y1 sum_x sum_y
      dict set cells $key [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}] \
        [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
      dict set cells $key [list 1 $x $y $x $y $x $y]
    }
  }
  set mean_x [expr {$mean_x / [llength [dict get $sinks $domain]]}]
  set mean_y [expr {$mean_y / [llength [dict get $sinks $domain]]}]
  set open {}
  foreach entry [dict values $cells] {
    lassign $entry count x0 y0 x1 y1 sum_x sum_y
    lappend open [list $entry [expr {abs($sum_x / $count - $mean_x) + abs($sum_y / $count - $mean_y)}]]
  }
  set middles {}
  set anchor_bins {}
  foreach point [dict get $anchors $domain] {
    lassign $point x y
    dict lappend anchor_bins [list [expr {$x / (50 * $dbu)}] [expr {$y / (50 * $dbu)}]] $point
  }
  foreach members [dict values $anchor_bins] {
    set sum_x 0
    set sum_y 0
    foreach point $members {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend middles [list [llength $members] [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set open [lmap item [lsort -integer -decreasing -index 1 $open] {lindex $item 0}]
  set points {}
  set used {}
  set seed ""
  foreach middle $middles {
    lassign $middle count x y
    if {$x > $keepout_dbu && $x < $bank_x && $y < $keepout_dbu} {
      set seed [list $x $y]
      break
    }
  }
  while {[llength $open]} {
    set best $seed
    set seed ""
    if {$best eq ""} {
      set target [lindex $open 0]
      set near [lmap entry $open {
        lassign $target count x0 y0 x1 y1
        if {![within $entry $x0 $y0 $x1 $y1 [expr {2 * $flop_reach}]]} {
          continue
        }
        set entry
      }]
      set most 0
      foreach middle $middles {
        lassign $middle count x y
        if {[dict exists $used [list $x $y]] || ![within $target $x $y $x $y $flop_reach]} {
          continue
        }
        set count 0
        foreach entry $near {
          if {[within $entry $x $y $x $y $flop_reach]} {
            incr count [lindex $entry 0]
          }
        }
        if {$count > $most} {
          set most $count
          set best [list $x $y]
        }
      }
    }
    if {$best eq ""} {
      set open [lrange $open 1 end]
      continue
    }
    dict set used $best 1
    lassign [make_flop $domain {*}$best] x y
    lappend points [list $x $y]
    set open [lmap entry $open {
      if {[within $entry $x $y $x $y $flop_reach]} {
        continue
      }
      set entry
    }]
  }
  set covering [llength $points]

  # Add flops up to the domain's least count
  # Each goes to the fullest bin at least half a reach from the others, or
  # failing that to the bin farthest from them.
  while {[llength $points] < $minimum} {
    set best ""
    set most 0
    set farthest_place ""
    set farthest 0
    foreach middle $middles {
      lassign $middle count x y
      set nearest [tcl::mathfunc::min {*}[lmap point $points {
        expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
      }]]
      if {$nearest >= $flop_reach / 2 && $count > $most} {
        set most $count
        set best [list $x $y]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_place [list $x $y]
      }
    }
    if {$best eq ""} {
      set best $farthest_place
    }
    lappend points [make_flop $domain {*}$best]
  }

  # Cover the strip north of the bank column
  # The page manager's lane 7 registers move into it after this placement,
  # by more than the margin above, so the core domain gets a flop there
  # unless one already stands within reach of the strip's middle.
  if {$domain eq "core"} {
    set column_x0 ""
    set column_x1 ""
    set column_top ""
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match sky130_sram_2kbyte_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set column_x0 [expr {$column_x0 eq "" ? [$box xMin] : min($column_x0, [$box xMin])}]
        set column_x1 [expr {$column_x1 eq "" ? [$box xMax] : max($column_x1, [$box xMax])}]
        set column_top [expr {$column_top eq "" ? [$box yMax] : max($column_top, [$box yMax])}]
      }
    }
    set strip_x [expr {($column_x0 + $column_x1) / 2}]
    set strip_y [expr {($column_top + [$::core yMax]) / 2}]
    set nearest_flop [tcl::mathfunc::min {*}[lmap point $points {
      expr {abs([lindex $point 0] - $strip_x) + abs([lindex $point 1] - $strip_y)}
    }]]
    set strip_anchor ""
    set strip_distance ""
    foreach point [dict get $anchors core] {
      lassign $point x y
      set distance [expr {abs($x - $strip_x) + abs($y - $strip_y)}]
      if {$y > $column_top && $x > $column_x0 && $x < $column_x1 && ($strip_distance eq "" || $distance < $strip_distance)} {
        set strip_anchor [list $x $y]
        set strip_distance $distance
      }
    }
    if {$nearest_flop > $flop_reach && $strip_anchor ne ""} {
      lappend points [make_flop core {*}$strip_anchor]
      puts "made a spare core flop in the strip north of the bank column"
    }
  }
  set left_out 0
  foreach point [dict get $sinks $domain] {
    lassign $point x y
    set nearest [tcl::mathfunc::min {*}[lmap flop $points {
      expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}
    }]]
    if {$nearest > $flop_reach} {
      incr left_out
    }
  }
  puts [format "made %d spare %s flops, %d to cover its registers within %.0f um, %d registers out of reach" \
    [llength $points] $domain $covering [expr {double($flop_reach) / $dbu}] $left_out]
}

# Keep the tie nets from repair
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Join the spares to the supplies
global_connect
puts [format "spare cells made in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
