# Functional ECO: logic patch and placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
read_design
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(DESIGN_DIR)

# Find the net of a leaf of the patch
# A leaf is a register's or macro's output pin, a port or a constant. An
# output pin that the layout leaves open gets a net of its own.
proc leaf_net {leaf} {
  set block [ord::get_db_block]
  switch [lindex $leaf 0] {
    net {
      set net [$block findNet [lindex $leaf 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $leaf 1]]
      }
      return $net
    }
    pin {
      set inst [$block findInst [lindex $leaf 1]]
      if {$inst eq "NULL"} {
        error "eco: no instance [lindex $leaf 1] in the layout"
      }
      set iterm [$inst findITerm [lindex $leaf 2]]
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[lindex $leaf 1]_[lindex $leaf 2]"]
        $iterm connect $net
      }
      return [$iterm getNet]
    }
    port {
      return [[$block findBTerm [lindex $leaf 1]] getNet]
    }
    default {
      error "eco: leaf $leaf is not handled"
    }
  }
}

set gained {}

# Add the cones of the changed registers
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin leaf} $connections {
    set net [leaf_net $leaf]
    [$inst findITerm $pin] connect $net
    if {[lindex $leaf 0] ne "net"} {
      lappend gained $net
    }
  }
  lappend added $inst
}
puts "added [llength $added] cells"
global_connect

# Move the changed registers onto the new cones
set old_nets {}
set cone_of {}
foreach register $eco_registers {
  lassign $register name leaf
  set iterm [[$block findInst $name] findITerm D]
  lappend old_nets [$iterm getNet]
  dict set cone_of [[$iterm getNet] getName] $name
  $iterm disconnect
  $iterm connect [leaf_net $leaf]
}
puts "moved [llength $eco_registers] registers onto the new cones"

# Sweep the old cones that nothing reads now
# A cell goes when no pin but an antenna diode reads any of its outputs.
# Registers, macros, clock cells and the tie cells are never swept.
proc is_read {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set removed {}
set lost {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set register [dict get $cone_of [$net getName]]
  if {[$net isSpecial] || [is_read $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {sky130_fd_sc_hd__(a|o|n|x|inv|buf|mux|maj|and|or|nor|nand|xor|xnor|clkinv|dlygate|clkdlybuf)} $master]
      || [regexp {__(df|sdf|dl|sdl|conb|clkbuf)} $master] || [$driver isDoNotTouch]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_read [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input isSpecial]} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend pending $input
      lappend lost $input
      if {![dict exists $cone_of [$input getName]]} {
        dict set cone_of [$input getName] $register
      }
    }
  }
  lappend removed [list [$driver getName] $master $register]
  puts "removed [$driver getName] ($master) of the old cone of $register"
  odb::dbInst_destroy $driver
}

# Take out the diodes and nets left without a driver or a reader
set lost_names [lsort -unique [lmap net [concat $old_nets $lost] {$net getName}]]
set dropped {}
foreach name $lost_names {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers || [is_read $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set register [dict get $cone_of $name]
    lappend removed [list [$inst getName] [[$inst getMaster] getName] $register]
    puts "removed [$inst getName] ([[$inst getMaster] getName]) of the old cone of $register"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  lappend dropped $name
}
puts "swept [llength $removed] cells of the old cones and [llength $dropped] nets"

# Place each new cell at the middle of the cells that it connects to
remove_fillers
set placed 0
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$peer getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  join_fence $inst
}

# Keep the new cells off the wiring
# A new cell under another net's met1 could only have its pins reached by
# moving that wire, so the met1 shapes and vias near the new cells are
# placement blockages while the new cells are legalized.
set bin 20000
set near {}
foreach inst $added {
  lassign [$inst getLocation] x y
  for {set i -3} {$i <= 3} {incr i} {
    for {set j -3} {$j <= 3} {incr j} {
      dict set near [expr {$x / $bin + $i}],[expr {$y / $bin + $j}] 1
    }
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set blockages {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![dict exists $near [expr {[$shape xMin] / $bin}],[expr {[$shape yMin] / $bin}]]} {
      continue
    }
    if {[$shape isVia] || [[$shape getTechLayer] getName] eq "met1"} {
      lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
puts "blocked [llength $blockages] wire shapes near the new cells"

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# List the nets to route again
# New nets, and old ones that gained or lost a pin, lose their wires.
set names [lmap net $gained {$net getName}]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend names [[$iterm getNet] getName]
    }
  }
}
foreach name $lost_names {
  if {$name ni $dropped} {
    lappend names $name
  }
}
set changed_names [lsort -unique $names]
foreach name $changed_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $out/eco_nets.txt w]
puts $file [join $changed_names \n]
close $file
set file [open $out/eco_removed.txt w]
puts $file [join [lmap entry [lsort -index 0 $removed] {join $entry \t}] \n]
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $changed_names] nets to route"

write_stage 9_eco_placed
