# PORT GROUP SLACK
# Worst slack, in ps, of the paths that start at the group's inputs or end at its outputs, with
# the port that has it; an empty list where the group has no timed path.
proc port_group_slack {prefix delay} {
    set worst {}
    foreach {option direction} {-from input -to output} {
        set ports [get_ports -quiet -filter "direction == $direction" ${prefix}*]
        if {![llength $ports]} continue
        foreach end [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            set pin [get_property $end [expr {$option eq "-from" ? "startpoint" : "endpoint"}]]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $pin]]
            }
        }
    }
    return $worst
}

set port_groups {chg_ pot_ apb_ scan_}
