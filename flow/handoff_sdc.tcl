# BLOCK TIMING OF ONE CORNER AND MODE
# The routed database with its extracted parasitics and the mode's own constraints, drivers included.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set stem $::env(SDC_STEM)

# CONSTRAINTS AS READ
write_sdc -digits 4 $stem.raw.sdc

# REFERENCE ARRIVALS
# The port delays count from the clock arrival at a register, which the chip can't name. The
# early and late rising arrival of each such pin turn them into plain numbers.
set text [read [set file [open $stem.raw.sdc]]]
close $file
set arrivals [open $stem.arrivals.tsv w]
puts $arrivals "kind\tname\tearly_ps\tlate_ps"
foreach name [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
    regexp {\{([^\}]+)\}} $name -> name
    set pin [get_pins $name]
    puts $arrivals "pin\t$name\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}

# COMMON CLOCK PATH
# Every register of a clock shares the path from its port to the first branch, so the timer's
# reconvergence credit between a launching register and a reference pin is at least the gap
# between late and early arrival there.
foreach clock [all_clocks] {
    set pin [get_ports [get_full_name [get_property $clock sources]]]
    while {1} {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] != 1} break
        set outputs [get_pins -quiet -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
        if {[llength $outputs] != 1} break
        set pin $outputs
    }
    puts $arrivals "clock\t[get_name $clock]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}
close $arrivals

# PORT SLACK
source [file join [file dirname [info script]] port_slack.tcl]
set table [open $stem.ports.tsv w]
puts $table "corner\tmode\tgroup\tcheck\tslack_ps\tport"
foreach group $port_groups {
    foreach {check delay} {setup max hold min} {
        lassign [port_group_slack $group $delay] slack port
        if {$slack ne ""} {
            puts $table "$corner\t$mode\t$group\t$check\t[format %.2f $slack]\t$port"
        }
    }
}
close $table
