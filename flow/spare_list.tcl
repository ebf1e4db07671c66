# Spare cell list

source $::env(FLOW_DIR)/setup.tcl
read_design

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Collect the spares with their clocks and places
# A gate has no clock. A flop's clock is traced back to its domain's mux,
# and a flop on no tree fails the list.
set lines {}
set gates 0
set flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set clock -
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set clock [clock_domain $clock_pin]
    if {$clock eq ""} {
      error "spare flop $name is on no clock tree"
    }
    incr flops
  } else {
    incr gates
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%-32s %-28s %-8s %9.3f %9.3f %s" $name [[$inst getMaster] getName] $clock \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
}

# Write the list
set file [open $::env(SPARE_LIST) w]
puts $file "# Spare cells of the routed layout, written by flow/spare_list.tcl (make spare_list_write)"
puts $file "# instance, cell, clock domain, x and y of the lower left corner in um, orientation"
puts $file [join [lsort -dictionary $lines] \n]
close $file
puts "listed $gates spare gates and $flops spare flops in $::env(SPARE_LIST)"
