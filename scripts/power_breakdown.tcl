# Net capacitance for the power breakdown

# Read the libraries and the routed netlist
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# Read the extracted parasitics
read_spef $::env(POWER_SPEF)
report_parasitic_annotation -report_unannotated

# Write each net with its pin and wire capacitance, then its pins
# Names are written without escapes, as the activity file spells them.
set scene [sta::cmd_scene]
set out [open $::env(POWER_NETS) w]
set count 0
foreach net [get_nets *] {
  set pin_cap [$net pin_capacitance $scene max]
  set wire_cap [$net wire_capacitance $scene max]
  puts $out "N\t[string map {\\ {}} [get_full_name $net]]\t$pin_cap\t$wire_cap"
  foreach pin [get_pins -quiet -of_objects $net] {
    set port [$pin liberty_port]
    set cap [expr {$port eq "NULL" ? 0.0 : [$port capacitance NULL max]}]
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    puts $out "P\t$name\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t$cap"
  }
  incr count
}
close $out
puts "power_breakdown nets $count"
