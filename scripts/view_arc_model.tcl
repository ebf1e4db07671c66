# View arc trace, model side

set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# load one corner as the views do
define_corners $corner
read_liberty -corner $corner $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(CORNER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# apply the trial change
if {[info exists ::env(ARC_CHANGE)] && $::env(ARC_CHANGE) ne ""} {
  source $::env(ARC_CHANGE)
  puts "arc: applied $::env(ARC_CHANGE)"
}

# write the model
write_timing_model -corner $corner -library_name crochet_rsq_$corner -cell_name crochet_rsq $::env(ARC_MODEL)

# print the port's checks at zero slews
set handle [open $::env(ARC_MODEL)]
set text [read $handle]
close $handle
set start [string first "pin(\"$::env(ARC_PORT)\")" $text]
if {$start < 0} {
  puts "arc: $::env(ARC_PORT) is not in the model"
  exit 1
}
set body [string range $text $start [string first "    pin(" $text [expr {$start + 10}]]]
foreach group [lrange [split [string map {"timing()" \x01} $body] \x01] 1 end] {
  regexp {timing_type : (\w+);} $group -> kind
  foreach table {rise_constraint fall_constraint} {
    set at [string first $table $group]
    if {$at < 0} {
      continue
    }
    set at [expr {[string first "values(\"" $group $at] + 8}]
    set first [lindex [split [string range $group $at [expr {$at + 20}]] ",\""] 0]
    puts "arc: model $::env(ARC_PORT) $kind $table [format %.4f $first]"
  }
}
