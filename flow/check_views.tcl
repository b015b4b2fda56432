# VIEWS IN A TOP OF THE PORTS
# The abstract and one corner's timing view stand for the block, as the chip reads them, under
# the hand-off constraints of that corner.
read_lef $::env(LEF_TECH)
foreach lef $::env(LEF_CELLS) {
    read_lef $lef
}
read_lef $::env(VIEW_LEF)
foreach library $::env(CELL_LIBS) {
    read_liberty $library
}
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design conv3d_ports
read_sdc $::env(VIEW_SDC)

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set limit $::env(LIMIT_PS)
set failures {}

# PINS
# The abstract and the timing view must have the same signal pins, each joined to a port of the
# top, and the supply pins must reach the chip on every grid layer.
set instance [[ord::get_db_block] findInst u_block]
if {$instance eq "NULL"} {
    puts "check_views: FAIL, the top has no u_block"
    exit 1
}
set abstract_pins {}
set supplies {}
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        dict set supplies [$mterm getName] [lsort -unique $layers]
        continue
    }
    lappend abstract_pins [$mterm getName]
}
set model_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */conv3d]] { get_name $pin }]
foreach name [lsort $abstract_pins] {
    if {$name ni $model_pins} { lappend failures "$name is in the abstract but not in the timing view" }
}
foreach name [lsort $model_pins] {
    if {$name ni $abstract_pins} { lappend failures "$name is in the timing view but not in the abstract" }
}
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "full_name =~ u_block/*"]]} {
        lappend failures "port [get_full_name $port] reaches no pin of the block"
    }
}
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $net]} {
        lappend failures "the abstract has no supply pin $net"
    } elseif {"M8" ni [dict get $supplies $net] || "M9" ni [dict get $supplies $net]} {
        lappend failures "$net has shapes on [dict get $supplies $net], not on both M8 and M9"
    }
}
set pin_summary "check_views: [llength $abstract_pins] signal pins in the abstract, [llength $model_pins] in the timing view"
foreach net [dict keys $supplies] {
    append pin_summary ", $net on [join [dict get $supplies $net] {, }]"
}

# PORT SLACK OF THE VIEWS
source [file join [file dirname [info script]] port_slack.tcl]
set abstract {}
foreach group $port_groups {
    foreach {check delay} {setup max hold min} {
        dict set abstract $group $check [port_group_slack $group $delay]
    }
}

# PORT SLACK OF THE BLOCK
proc read_table {path} {
    set file [open $path]
    set rows [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    return [lmap row $rows { split $row \t }]
}
set block {}
foreach row [read_table $::env(BLOCK_PORTS)] {
    lassign $row row_corner row_mode group check slack port
    if {$row_corner eq $corner && $row_mode eq $mode} {
        dict set block $group $check [list $slack $port]
    }
}

# LISTED DIFFERENCES
# A difference over the limit passes only with a written reason, and a listed one that has come
# within the limit must be taken off the list.
set listed {}
foreach row [read_table $::env(DIFFERENCES)] {
    lassign $row row_corner group check reason
    if {[string match #* $row_corner]} continue
    if {$row_corner eq $corner} {
        dict set listed $group $check $reason
    }
}

# COMPARISON
set report [open $::env(VIEW_REPORT) w]
puts $report $pin_summary
puts $report "check_views: $corner $mode, slack in ps of the views against the routed block"
puts $report [format "%-6s %-6s %10s %10s %8s  %s" group check abstract block diff "worst port (abstract, block)"]
set reasons {}
set differences 0
foreach group $port_groups {
    foreach check {setup hold} {
        set view [dict get $abstract $group $check]
        set own [expr {[dict exists $block $group $check] ? [dict get $block $group $check] : {}}]
        set is_listed [dict exists $listed $group $check]
        if {![llength $view] || ![llength $own]} {
            lappend failures "$group $check: no figure from [expr {[llength $view] ? "the block" : "the views"}]"
            puts $report [format "%-6s %-6s %10s %10s %8s" $group $check \
                [expr {[llength $view] ? [format %.2f [lindex $view 0]] : "missing"}] \
                [expr {[llength $own] ? [format %.2f [lindex $own 0]] : "missing"}] -]
            continue
        }
        set difference [expr {[lindex $view 0] - [lindex $own 0]}]
        set note ""
        if {abs($difference) > $limit} {
            incr differences
            if {$is_listed} {
                set note "  listed"
                lappend reasons "$group $check: [dict get $listed $group $check]"
            } else {
                lappend failures "$group $check differs by [format %+.2f $difference] ps, which is not listed"
                set note "  NOT LISTED"
            }
        } elseif {$is_listed} {
            lappend failures "$group $check is listed but differs by [format %+.2f $difference] ps only"
        }
        puts $report [format "%-6s %-6s %10.2f %10.2f %+8.2f  %s, %s%s" $group $check [lindex $view 0] [lindex $own 0] \
            $difference [lindex $view 1] [lindex $own 1] $note]
    }
}
dict for {group checks} $listed {
    foreach check [dict keys $checks] {
        if {$group ni $port_groups || $check ni {setup hold}} {
            lappend failures "the listed difference $group $check names no port group and check"
        }
    }
}
foreach reason $reasons {
    puts $report "listed, $reason"
}
foreach failure $failures {
    puts $report "check_views: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "check_views: $verdict, $corner $mode, [dict size $abstract] port groups, differences over $limit ps: $differences"
close $report

set file [open $::env(VIEW_REPORT)]
puts [read -nonewline $file]
close $file
if {[llength $failures]} {
    exit 1
}
