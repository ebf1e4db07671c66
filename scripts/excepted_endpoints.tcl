# Excepted endpoint lists

# read the netlist
foreach lib $::env(ENDPOINT_LIBS) { read_liberty $lib }
read_verilog $::env(ENDPOINT_NETLIST)
link_design crochet_rsq

# hold back the path exceptions
# Sign-off counts each exception's endpoints with the false paths, multicycle
# paths and clock groups left out and the delay limits applied, so the first
# three are only recorded here and the limits are recorded and applied. The
# limits are applied through eval because the timer reads the SDC line from
# each frame's command as a list, and a {*} expansion is no list.
set held {}
foreach command {set_false_path set_multicycle_path set_clock_groups set_max_delay set_min_delay} {
    rename ::$command ::held_$command
    set body [format {
        set caller [info frame -1]
        lappend ::held [list %s [file tail [dict get $caller file]]:[dict get $caller line] $args]
    } $command]
    if {$command in {set_max_delay set_min_delay}} { append body "eval \[list ::held_$command\] \$args" }
    proc ::$command {args} $body
}

# read the mode's constraints
# The clocks stay ideal, since which endpoints a path reaches does not depend
# on the tree's latency.
set ::env(SIGNOFF_MODE) $::env(ENDPOINT_MODE)
set SIGNOFF_MODE $::env(ENDPOINT_MODE)
cd $::env(ENDPOINT_ROOT)
source $::env(ENDPOINT_SDC)

# list each exception's endpoints
set out [open $::env(ENDPOINT_OUT) w]
set total 0
foreach record $held {
    lassign $record command site arguments
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {$word in {-comment -name}} {
            incr at
        } elseif {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    if {$command eq "set_clock_groups"} {
        puts "excepted_endpoints: $site is a clock group, not counted here"
        continue
    }
    set pins {}
    foreach end [find_timing_paths -path_delay min_max -group_path_count 10000000 {*}$filter] {
        dict set pins [get_full_name [$end pin]] 1
    }
    foreach pin [lsort [dict keys $pins]] { puts $out "$::env(ENDPOINT_MODE)\t$command\t$site\t$pin" }
    puts "excepted_endpoints: $::env(ENDPOINT_MODE) $command $site covers [dict size $pins]"
    incr total [dict size $pins]
}
close $out
puts "excepted_endpoints: $::env(ENDPOINT_MODE) total $total"
