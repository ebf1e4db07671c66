# Functional ECO: routing of the changed nets alone

# The router also moves wires of other nets near the ones that it routes,
# clock trunks among them, whatever their wire type. This scratch session
# therefore reads the patched layout from its DEF and turns every other
# routed net into a special net, whose wiring the router leaves alone. Only
# the changed nets' wiring is taken from here.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DIR)/9_eco_placed.def
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set changed {}
set file [open $::env(DESIGN_DIR)/eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Free the nets whose wiring covers a new cell
# New cells stand where fill stood, and met1 wires that crossed the fill
# would shut in their pins. Such a net is routed again as well, unless it
# is a clock net, which must keep its wiring.
set bin 20000
set cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)* [$inst getName]]} {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend cells $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc covers_cell {shape} {
  set xmin [$shape xMin]
  set ymin [$shape yMin]
  set xmax [$shape xMax]
  set ymax [$shape yMax]
  for {set x [expr {$xmin / $::bin}]} {$x <= $xmax / $::bin} {incr x} {
    for {set y [expr {$ymin / $::bin}]} {$y <= $ymax / $::bin} {incr y} {
      if {![dict exists $::cells $x,$y]} {
        continue
      }
      foreach box [dict get $::cells $x,$y] {
        lassign $box left bottom right top
        if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set freed {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
    if {$layer in {via met1} && [covers_cell $shape]} {
      if {[$net getSigType] eq "CLOCK"} {
        puts "eco: clock net [$net getName] covers a new cell"
      } else {
        lappend freed [$net getName]
        dict set changed [$net getName] 1
        odb::dbWire_destroy $wire
      }
      break
    }
  }
}
puts "eco: freed [llength $freed] nets whose wiring covers a new cell"
set file [open $::env(DESIGN_DIR)/eco_routed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

# Split a rectangle into ones of even width and height
# A special wire is kept as a centre line, so a patch that is an odd number
# of database units wide becomes two overlapping ones, each 5 units less.
proc even_spans {low high} {
  if {($high - $low) % 2 == 0} {
    return [list [list $low $high]]
  }
  return [list [list $low [expr {$high - 5}]] [list [expr {$low + 5}] $high]]
}

proc even_boxes {xmin ymin xmax ymax} {
  set boxes {}
  foreach xs [even_spans $xmin $xmax] {
    foreach ys [even_spans $ymin $ymax] {
      lappend boxes [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
    }
  }
  return $boxes
}

# Hold every other routed net as special wiring
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      foreach box [even_boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        odb::dbSBox_create $special [$shape getTechLayer] {*}$box NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: held $held nets as special wiring, routing [dict size $changed]"

# Route the changed nets on met1 to met4
lassign $::env(LAYER_ADJUST) met1 met2 met3 met4
set_global_routing_layer_adjustment met1 $met1
set_global_routing_layer_adjustment met2 $met2
set_global_routing_layer_adjustment met3 $met3
set_global_routing_layer_adjustment met4 $met4
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -verbose
detailed_route -output_drc $::env(DESIGN_DIR)/9_eco_route.drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

write_def $::env(DESIGN_DIR)/9_eco_route.def
