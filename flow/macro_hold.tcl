# HOLD AT THE SRAM INPUTS, ONE CORNER
# The SRAM timing views are typical only, so the repairs keep every macro input 50 ps of hold
# beyond the constraints (58 ps of hold uncertainty on the macro clock pins, against the
# constraints' 8). This session reads the routed database at one corner with the functional
# constraints as sign-off reads them, and fails where an SRAM input has less than MACRO_HOLD_MARGIN
# ps of hold slack, or where an input that is not tied has no timed path.

# INPUTS
set corner $::env(MACRO_CORNER)
set margin $::env(MACRO_HOLD_MARGIN)
foreach name {LAYOUT_DB MACRO_SDC RCX_RULES} {
    if {![file isfile $::env($name)]} {
        error "macro hold: $name names no file ($::env($name))"
    }
}
if {![llength $::env(MACRO_LIBS)]} {
    error "macro hold: no libraries for corner $corner"
}
foreach library $::env(MACRO_LIBS) {
    if {![file isfile $library]} {
        error "macro hold: library $library is missing"
    }
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# PARASITICS
set spef [file rootname $::env(MACRO_REPORT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]

# MACRO INPUTS
# Every input pin of an SRAM but its clock. A pin whose net is driven by a tie cell, or by
# nothing, is constant and has no path to time.
proc tied {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
}

set inputs {}
set tied_pins {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram7_* [$master getName]]} continue
    incr macros
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
        set name "[$inst getName]/[$mterm getName]"
        if {[tied $iterm]} {
            lappend tied_pins $name
        } else {
            lappend inputs $name
        }
    }
}
if {!$macros || ![llength $inputs]} {
    error "macro hold: the database holds no SRAM input to time"
}

# HOLD SLACK
set slack [dict create]
set ends [find_timing_paths -to [get_pins $inputs] -path_delay min -group_path_count [llength $inputs] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set value [get_property $end slack]
    if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
        dict set slack $pin $value
    }
}

# REPORT
# One line a macro: its inputs, the worst slack and the input that has it; then every input
# under the margin and every input without a path.
set lines [list "Hold slack at the SRAM inputs, corner $corner, functional constraints, margin $margin ps" ""]
lappend lines [format "%-16s %6s %10s  %s" macro inputs "worst ps" "input"]
set short {}
set untimed {}
set worst {}
foreach inst [lsort [lmap pin $inputs { file dirname $pin }]] {
    if {[info exists seen($inst)]} continue
    set seen($inst) 1
    set count 0
    set inst_worst {}
    foreach pin $inputs {
        if {[file dirname $pin] ne $inst} continue
        incr count
        if {![dict exists $slack $pin]} {
            lappend untimed $pin
            continue
        }
        set value [dict get $slack $pin]
        if {$value < $margin} {
            lappend short [format "%-40s %8.1f" $pin $value]
        }
        if {![llength $inst_worst] || $value < [lindex $inst_worst 0]} {
            set inst_worst [list $value $pin]
        }
    }
    if {[llength $inst_worst]} {
        lappend lines [format "%-16s %6d %10.1f  %s" $inst $count {*}$inst_worst]
        if {![llength $worst] || [lindex $inst_worst 0] < [lindex $worst 0]} {
            set worst $inst_worst
        }
    } else {
        lappend lines [format "%-16s %6d %10s" $inst $count "no path"]
    }
}
lappend lines "" "tied inputs, not timed: [llength $tied_pins]"
foreach pin $tied_pins {
    lappend lines "  $pin"
}
lappend lines "inputs under $margin ps: [llength $short]"
foreach line $short {
    lappend lines "  $line"
}
lappend lines "inputs without a timed path: [llength $untimed]"
foreach pin $untimed {
    lappend lines "  $pin"
}
if {![llength $worst]} {
    set worst [list 0.0 "no input"]
}
set verdict [expr {[llength $short] || [llength $untimed] ? "FAIL" : "PASS"}]
lappend lines "" [format "macro hold %s: corner %s, %d inputs of %d SRAMs, worst %.1f ps at %s" \
    $verdict $corner [llength $inputs] $macros {*}$worst]
set out [open $::env(MACRO_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$verdict ne "PASS"} {
    error "macro hold: [llength $short] inputs under $margin ps, [llength $untimed] without a path"
}
