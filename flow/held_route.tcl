# Routing of listed nets with the others held

# The router also moves wires of other nets near the ones that it routes,
# clock trunks among them, whatever their wire type. This scratch session
# therefore turns every other routed net into a special net, whose wiring
# the router leaves alone. Only the listed nets' wiring is taken from here.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]

# Note the contacts and clear the old wiring of the listed nets
set li1_layer [[ord::get_db_tech] findLayer li1]
set met1_layer [[ord::get_db_tech] findLayer met1]
set listed {}
set contacts {}
set leaving {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set file [open $::env(NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held_route: no net $name in $::env(DEF)"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set segments {}
    set found {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set via [$shape getTechVia]
      if {[$shape isVia] && $via ne "NULL" && [$via getBottomLayer] eq $li1_layer} {
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        lappend contacts [list $via $x $y]
        lappend found [list $x $y]
      } elseif {![$shape isVia] && [$shape getTechLayer] eq $met1_layer} {
        lappend segments [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::dbWire_destroy $wire

    # Note which way the old met1 left each contact
    foreach point $found {
      lassign $point x y
      foreach segment $segments {
        lassign $segment xmin ymin xmax ymax
        if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
          if {$xmax - $xmin >= $ymax - $ymin} {
            dict set leaving "$x $y" [expr {$xmax - $x > $x - $xmin ? "1 0" : "-1 0"}]
          } else {
            dict set leaving "$x $y" [expr {$ymax - $y > $y - $ymin ? "0 1" : "0 -1"}]
          }
          break
        }
      }
    }
  }
  dict set listed $name 1
}
close $file

# Stand a block pin on the met1 of each pin's old contact
# The router would clear a kept contact and draw its own elsewhere on the
# pin. With the instance pin taken off the net and a met1 block pin in its
# place, it lands on the old contact, and li1 and mcon stay as they were.
proc pin_boxes {iterm layer} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# Stub of a net that the change leaves with its driver alone
# Such a net gets no wire from the router, and its contact's met1 pad is
# below the layer's minimum area. It keeps a stub of 0.3 um along the way
# that its old met1 left the contact, drawn into the pad while the router
# runs and as wire afterwards.
set stub [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set half_width [expr {[$met1_layer getWidth] / 2}]

proc stub_direction {x y} {
  return [expr {[dict exists $::leaving "$x $y"] ? [dict get $::leaving "$x $y"] : "1 0"}]
}

proc stub_box {x y} {
  lassign [stub_direction $x $y] dx dy
  set far_x [expr {$x + $dx * ($::stub + $::half_width)}]
  set far_y [expr {$y + $dy * ($::stub + $::half_width)}]
  set xmin [expr {min($x, $far_x) - ($dx == 0 ? $::half_width : 0)}]
  set xmax [expr {max($x, $far_x) + ($dx == 0 ? $::half_width : 0)}]
  set ymin [expr {min($y, $far_y) - ($dy == 0 ? $::half_width : 0)}]
  set ymax [expr {max($y, $far_y) + ($dy == 0 ? $::half_width : 0)}]
  return [list $xmin $ymin $xmax $ymax]
}

set pads {}
set used {}
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set found {}
    foreach box [pin_boxes $iterm $li1_layer] {
      lassign $box xmin ymin xmax ymax
      foreach contact $contacts {
        lassign $contact via x y
        if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax && $contact ni $found} {
          lappend found $contact
        }
      }
    }
    if {$found eq ""} {
      continue
    }
    set alone [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
    set bterm [odb::dbBTerm_create $net "held_route_pad_[llength $pads]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach contact $found {
      lassign $contact via x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $met1_layer} {
          odb::dbBox_create $bpin $met1_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
      if {$alone} {
        lassign [stub_box $x $y] xmin ymin xmax ymax
        odb::dbBox_create $bpin $met1_layer $xmin $ymin $xmax $ymax
      }
      lappend used $contact
    }
    $bpin setPlacementStatus PLACED
    $iterm disconnect
    lappend pads [list $net $iterm $bterm $found]
  }
}
puts "held_route: [llength $used] of [llength $contacts] old contacts kept on [llength $pads] pins"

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
  if {$wire eq "NULL" || [dict exists $listed [$net getName]]} {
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
puts "held_route: held $held nets as special wiring, routing [dict size $listed]"

# Route the listed nets on met1 to met4
lassign $::env(LAYER_ADJUST) met1 met2 met3 met4
set_global_routing_layer_adjustment met1 $met1
set_global_routing_layer_adjustment met2 $met2
set_global_routing_layer_adjustment met3 $met3
set_global_routing_layer_adjustment met4 $met4
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Join the pins again with their old contacts
set stubs 0
foreach pad $pads {
  lassign $pad net iterm bterm found
  odb::dbBTerm_destroy $bterm
  $iterm connect $net
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  set alone [expr {$wire eq "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  foreach contact $found {
    lassign $contact via x y
    $encoder newPath $li1_layer ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $via
    if {$alone} {
      lassign [stub_direction $x $y] dx dy
      $encoder addPoint [expr {$x + $dx * $stub}] [expr {$y + $dy * $stub}]
      incr stubs
      puts "held_route: [$net getName] is left with its driver alone, so its contact keeps a met1 stub toward $dx $dy"
    }
  }
  $encoder end
}
puts "held_route: $stubs met1 stubs on nets left with their driver alone"

# Bridge antenna violations of the listed nets
# The pads hid the gates from the router, so the rule is checked with the
# pins joined again. A bridge is a short met4 hop near the gate: no diode,
# no cell and no new contact.
set before [check_antennas]
if {$before > 0} {
  repair_antennas -jumper_only
}
set after [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "held_route: $before antenna violations before bridging, $after after"

write_def $::env(OUT)
