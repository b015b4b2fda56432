# INPUTS
set corner $::env(CLOCK_CORNER)
foreach name {LAYOUT_DB CLOCK_SDC RCX_RULES} {
    if {![file isfile $::env($name)]} {
        error "clock report: $name names no file ($::env($name))"
    }
}
if {![llength $::env(CLOCK_LIBS)]} {
    error "clock report: no libraries for corner $corner"
}
foreach library $::env(CLOCK_LIBS) {
    if {![file isfile $library]} {
        error "clock report: library $library is missing"
    }
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# PARASITICS
# Extraction refuses a layout with open nets, so a database from before routing stops here.
set spef [file rootname $::env(CLOCK_REPORT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# CONSTRAINTS
# Read after the parasitics, so that the port budgets' reference register is picked on the
# extracted tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Arrival of the clock's rising edge at a pin, midway between the early and the late arrival,
# which the derates of the SDC put apart.
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock report: no arrival of the rising edge of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc on_macro {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    return [[$inst getMaster] isBlock]
}

set lines [list "Clock figures at $corner" ""]
lappend lines "database     $::env(LAYOUT_DB)"
lappend lines "libraries    [llength $::env(CLOCK_LIBS)] files, [file tail [lindex $::env(CLOCK_LIBS) 0]] first"
lappend lines "constraints  $::env(CLOCK_SDC), clocks propagated"
lappend lines "parasitics   extracted with [file tail $::env(RCX_RULES)]"
lappend lines ""
lappend lines "Insertion delay: arrival of the rising clock edge at a clock pin, less its arrival at the"
lappend lines "clock port, midway between early and late. Skew: largest minus smallest insertion delay"
lappend lines "over the clock's registers. Times in ps."

# REGISTERS
set rows {}
set origins {}
set measured {}
lappend lines "" [format "%-6s %9s %8s %8s %8s %8s %10s  %s" \
    clock registers min mean max skew reference "reference register of the port budgets"]
foreach name $::env(CLOCKS) {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        error "clock report: clock $name is not defined in $::env(CLOCK_SDC)"
    }
    if {[llength [all_registers -fall_clock $name]]} {
        error "clock report: $name has registers on its falling edge, which this report does not measure"
    }
    set origin [rising_arrival [lindex [get_property $clock sources] 0] $name]
    dict set origins $name $origin

    set times {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[on_macro $pin]} continue
        lappend times [expr {[rising_arrival $pin $name] - $origin}]
        dict set measured [get_full_name $pin] 1
    }
    if {![llength $times]} {
        error "clock report: clock $name reaches no register"
    }
    set times [lsort -real $times]
    set count [llength $times]
    set least [lindex $times 0]
    set most [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]

    # The SDC's input and output delays count from the clock at this register.
    set budget [at_mean_arrival $name]
    if {![dict exists $budget -reference_pin]} {
        error "clock report: the port budgets of $name have no reference register"
    }
    set reference [dict get $budget -reference_pin]
    set reference_delay [expr {[rising_arrival $reference $name] - $origin}]
    lappend lines [format "%-6s %9d %8.1f %8.1f %8.1f %8.1f %10.1f  %s" $name $count $least $mean $most \
        [expr {$most - $least}] $reference_delay [get_full_name $reference]]
    lappend rows [format "%-6s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $name $corner registers $count \
        $least $mean $most [expr {$most - $least}] $reference_delay]
}

# A register that no listed clock reaches would drop out of the figures unseen. Spare flops have
# their clock tied low and are counted apart.
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name $pin]]} {
        incr spare_flops
    } elseif {![dict exists $measured [get_full_name $pin]] && ![on_macro $pin]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {$spare_flops} {
    lappend lines "" "$spare_flops spare flops, clock tied low, not counted"
}
if {[llength $unclocked]} {
    error "clock report: [llength $unclocked] registers get none of the clocks $::env(CLOCKS), [lindex $unclocked 0] first"
}

# MACROS
set macro_times {}
lappend lines "" [format "%-20s %-18s %-6s %16s" macro cell clock "insertion delay"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
    if {[llength $pins] != 1} {
        error "clock report: macro [$inst getName] has [llength $pins] clock pins"
    }
    set clocks [lmap clock [get_property [lindex $pins 0] clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $origins [lindex $clocks 0]]} {
        error "clock report: macro [$inst getName] has no arrival of one listed clock (clocks: '$clocks')"
    }
    set name [lindex $clocks 0]
    set delay [expr {[rising_arrival [lindex $pins 0] $name] - [dict get $origins $name]}]
    lappend lines [format "%-20s %-18s %-6s %16.1f" [$inst getName] [$master getName] $name $delay]
    dict lappend macro_times $name $delay
}
if {![dict size $macro_times]} {
    error "clock report: the database holds no macro"
}
dict for {name times} $macro_times {
    set times [lsort -real $times]
    lappend rows [format "%-6s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %10s" $name $corner macros [llength $times] \
        [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] -]
}

# UTILISATION
# Standard cells are all but macros, well taps, decaps and fillers: logic, registers, clock
# buffers and gates, tie cells.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set area [dict create macros 0.0 cells 0.0 taps 0.0 decaps 0.0 fillers 0.0]
set instances [dict create macros 0 cells 0 taps 0 decaps 0 fillers 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind [expr {[string match DECAP* [$master getName]] ? "decaps" : "fillers"}]
    } else {
        set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$box dx]) * [$box dy] / $units / $units}]
    dict incr instances $kind
}
set free_area [expr {$core_area - [dict get $area macros]}]
if {[dict get $area cells] <= 0 || $free_area <= 0} {
    error "clock report: no standard cells or no core outside the macros"
}
lappend lines "" [format "%-16s %8s %12s" area instances um2]
lappend lines [format "%-16s %8s %12.2f" core "" $core_area]
foreach kind {macros cells taps decaps fillers} {
    lappend lines [format "%-16s %8d %12.2f" $kind [dict get $instances $kind] [dict get $area $kind]]
}
lappend lines "" [format "utilisation       %5.2f %%  standard cells over the core less the macros" \
    [expr {100.0 * [dict get $area cells] / $free_area}]]
lappend lines [format "with taps, macros %5.2f %%  standard cells, taps and macros over the core" \
    [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]]

# REPORT AND SUMMARY TABLE
# Both are written only once every figure stands. The first corner starts the table and each
# later one adds its rows.
set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report

set table [open $::env(CLOCK_TABLE) [expr {$::env(CLOCK_TABLE_FIRST) ? "w" : "a"}]]
if {$::env(CLOCK_TABLE_FIRST)} {
    puts $table [format "%-6s %-6s %-9s %6s %8s %8s %8s %8s %10s" \
        clock corner sinks pins min mean max max-min reference]
}
puts $table [join $rows \n]
close $table
puts [join $rows \n]
