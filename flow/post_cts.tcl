# SRAM CLOCK PINS ONTO THE REGISTER TREE
# The registers that face a macro sit behind clock gates, and no ungated net of the tree comes
# near the west banks. Each macro gets a clock buffer of its own, placed at a pin of the ungated,
# upright part of its clock's tree and wired from there to its clock pin. The pin is chosen so
# that its latency, the buffer's and the wire's come nearest to the mean latency of the
# registers that face the macro, with a small price on distance. The flow sources this file
# inside a procedure, so what the procedures share is global.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set ::buffer_delay 25.0
set ::wire_delay 0.15
set ::distance_price 0.1

# Nets of the tree reached from the root through buffers alone, carrying the clock upright.
proc ungated_nets {net inverted} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inverter [string match {INV*} $master]
        if {!$inverter && ![string match {BUF*} $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[ungated_nets [$output getNet] [expr {$inverted ^ $inverter}]]
            }
        }
    }
    return $nets
}

# Clock pins of the registers that drive the macro's inputs or take its outputs.
proc facing_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$other getInst] eq $inst || ![$master isSequential]} continue
            set clock [[$other getInst] findITerm CLK]
            if {$clock ne "NULL"} { lappend pins "[[$other getInst] getName]/CLK" }
        }
    }
    return [lsort -unique $pins]
}

# Candidates are the input pins on those nets, with the latency that the clock reaches them at.
estimate_parasitics -placement
set ::candidates {}
foreach clock_net [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 1 }]] {
    foreach net [ungated_nets [$::block findNet $clock_net] 0] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend ::candidates [list $clock_net $net [$iterm getAvgXY] [get_property [get_pins $name] arrival_max_rise]]
        }
    }
}

proc hang_macro {inst_name clock_net target index} {
    global candidates macro_buffer buffer_delay wire_delay distance_price
    set inst [$::block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_price 1e18
    foreach candidate $candidates {
        lassign $candidate net_clock net location arrival
        if {$net_clock ne $clock_net} continue
        lassign $location found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
        set mismatch [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target)}]
        if {$mismatch + $distance_price * $distance < $best_price} {
            set best $net
            set best_location [list $x $y]
            set best_price [expr {$mismatch + $distance_price * $distance}]
            set best_mismatch $mismatch
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 952 "no ungated net of $clock_net for $inst_name"
    }

    set buffer [odb::dbInst_create $::block $macro_buffer "sram_clock_buffer_$index"]
    set buffer_net [odb::dbNet_create $::block "sram_clock_$index"]
    $buffer_net setSigType CLOCK
    $pin connect $buffer_net
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation {*}$best_location
    $buffer setPlacementStatus PLACED
    utl::info FLW 953 [format "%s clock from %s, %.1f um away, registers' mean latency %.1f ps, off by %.1f ps" \
        $inst_name [$best getName] $best_distance $target $best_mismatch]
}

# A macro with logic between it and every register takes the mean of the other macros' registers.
set targets {}
foreach entry $::sram_clock_pins {
    set arrivals [lmap name [facing_clock_pins [$::block findInst [lindex $entry 0]]] {
        get_property [get_pins $name] arrival_max_rise
    }]
    if {[llength $arrivals]} {
        dict set targets [lindex $entry 0] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    }
}
set mean_target [expr {[tcl::mathop::+ {*}[dict values $targets]] / double([dict size $targets])}]

set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name clock_net
    set target [expr {[dict exists $targets $inst_name] ? [dict get $targets $inst_name] : $mean_target}]
    hang_macro $inst_name $clock_net $target $index
    incr index
}
# PORT BUFFERS
# The scan outputs were joined to their chains' last flops after the flow buffered the ports, so
# an output that a register drives directly gets a buffer of its own beside its pin. The
# register's other loads stay where they are.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [$::block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set driven_by_buffer 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
            set driven_by_buffer 1
        }
    }
    if {$driven_by_buffer} continue
    set name [regsub -all {[^A-Za-z0-9]} [$port getName] _]
    set buffer [odb::dbInst_create $::block $port_buffer "port_buffer_$name"]
    set port_net [odb::dbNet_create $::block "port_net_$name"]
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 954 "buffer added at output [$port getName]"
}

global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the tree's mean latency once it exists, so the constraints are read
# again with the tree marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_wire_rc -clock -layer M5

# The repair times scan shift and capture in one pass: with scan_en left free, the scan inputs
# get their hold cells here rather than in a second mode.
unset_case_analysis [get_ports scan_en]

# The SRAM timing view is typical only, so every macro input gets 50 ps of hold beyond the
# constraints' 8 ps, at every corner.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]
set_clock_uncertainty -hold 58 $sram_clock_pins

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
