# WORST PATH OF EACH GROUP, slow corner, functional mode
# Slack in ps, with the Vt of every cell on the path. A group that matches no path fails the run.

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
# From the clock tree on, the constraints propagate the clocks.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(LAYOUT_SDC)
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# GROUPS
# name, then the -from, -through and -to objects ({} where unused)
set groups [list \
    [list lane_cmul [get_cells -quiet {g_lane*u_core.twiddle_*}] {} [get_cells -quiet {g_lane*u_cmul.product_*}]] \
    [list infl_mul {} {} [get_cells -quiet {u_infl_mul.product*}]] \
    [list sram_xbar [get_cells -quiet {u_bank*}] {} {}] \
    [list exp_align [get_cells -quiet {u_exp_unit.*}] {} [get_cells -quiet {g_lane*u_align.*}]] \
    [list chg_valid [get_ports chg_valid] {} {}] \
    [list chg_other [get_ports {chg_data* chg_first}] {} {}] \
    [list pot_out {} {} [get_ports pot_*]] \
    [list scan_in [get_ports scan_in*] {} {}] \
    [list scan_out {} {} [get_ports scan_out*]] \
    [list apb_in [get_ports -filter "direction == input" apb_*] {} {}] \
    [list apb_out {} {} [get_ports -filter "direction == output" apb_*]] \
    [list macro_in {} {} [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram7_*"] \
        -filter "direction == input && name != clk"]] \
    [list clk_all [all_registers -clock clk] {} {}] \
]

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        return [dict get {R RVT L LVT SL SLVT} $vt]
    }
    return other
}

set out [open $::env(GROUP_REPORT) w]
puts $out [format "%-10s %9s %6s %5s %5s  %s" group slack_ps cells LVT RVT "startpoint -> endpoint"]
set failed 0
foreach group $groups {
    lassign $group name from through to
    set args {-path_delay max -group_path_count 1 -sort_by_slack}
    if {$from ne ""} { lappend args -from $from }
    if {$through ne ""} { lappend args -through $through }
    if {$to ne ""} { lappend args -to $to }
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] == 0} {
        puts $out [format "%-10s %9s" $name "no path"]
        set failed 1
        continue
    }
    set end [lindex $ends 0]
    set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
    set seen {}
    set masters {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set cell_name [get_full_name $cell]
        if {[lsearch -exact $seen $cell_name] >= 0} continue
        lappend seen $cell_name
        set master [get_property $cell ref_name]
        lappend masters [regsub {_ASAP7_75t} $master {}]
        dict incr counts [vt_of $master]
    }
    set slack [expr {[get_property $end slack]}]
    puts $out [format "%-10s %9.1f %6d %5d %5d  %s -> %s" $name $slack [llength $seen] \
        [dict get $counts LVT] [dict get $counts RVT] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    puts $out "           $masters"
}
close $out
if {$failed} {
    utl::error FLW 951 "a path group matched no path"
}
