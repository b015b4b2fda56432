# CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dir $::env(ECO_DIR)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(EDIT_LIST)
set report [open $dir/edits.txt w]

# START STATE
# Cells with master and place, and nets with their pins, to tell later what the ECO changed.
proc layout_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $nets]
}

set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
lassign [layout_snapshot $block] cells_before nets_before
set start_cells [dict keys $cells_before]

# PARASITICS AND CONSTRAINTS
# The start database's extracted parasitics; nets that the ECO makes or changes are estimated
# from placement.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file dirname [info script]]/global_route.tcl
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

# REGISTERS BY NAME
# Synthesis names a register NAME$KIND, and the database keeps the brackets of NAME escaped; the
# ECO matches on NAME alone, without the escapes.
proc plain_name {name} {
    return [lindex [split [string map {\\ ""} $name] \$] 0]
}

proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc sinks_of {net} {
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    return [concat $sinks [$net getBTerms]]
}

# The clock source of a register: a port, or the first cell on the way back that is not a buffer
# or an inverter (a clock gate).
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return "port:[[lindex $ports 0] getName]" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$cell getMaster] getName]]} { return "gate:[$cell getName]" }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# The clock port behind a register, through buffers and gates alike.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SYMBOLS OF THE EDIT LIST
# reg:NAME is the output net of a register, port:NAME a port's net, macro:INST/PIN a macro
# output, net:NAME a net that the ECO adds.
set made_nets {}
proc net_of {symbol} {
    global block registers made_nets
    lassign [split $symbol :] kind name
    switch $kind {
        reg {
            if {![dict exists $registers $name]} { utl::error FLW 970 "no register $name" }
            set iterm [[dict get $registers $name] findITerm QN]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [database_name "${name}_eco_q"]]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 971 "no port net $name" }
            return [$bterm getNet]
        }
        macro {
            lassign [split $name /] inst pin
            set net [[[$block findInst $inst] findITerm $pin] getNet]
            if {$net eq "NULL"} { utl::error FLW 972 "macro pin $name is open" }
            return $net
        }
        net {
            if {![dict exists $made_nets $name]} {
                dict set made_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $made_nets $name]
        }
    }
    utl::error FLW 973 "unknown symbol $symbol"
}

# OLD CONES
# The gates in front of each changed register's D, back to registers, ports and macros. Those
# that drive nothing once the D pins are moved are taken out.
set old_cone {}
proc trace_back {net} {
    global old_cone
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} $name] || [dict exists $old_cone [$inst getName]]} continue
        dict set old_cone [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
}
foreach entry $eco_changed_registers {
    lassign $entry name d_symbol
    if {![dict exists $registers $name]} { utl::error FLW 974 "changed register $name is not in the start database" }
    trace_back [[[dict get $registers $name] findITerm D] getNet]
}

# NEW REGISTERS
# Each takes its synthesized name and the scan twin of its cell, as every flop of the block has.
set new_flops {}
foreach entry $eco_new_registers {
    lassign $entry name instance master d_symbol source peers
    set flop [odb::dbInst_create $block [$db findMaster $master] [database_name $instance]]
    dict set registers $name $flop
    dict set new_flops $name [list $flop $source $peers]
    puts $report "register added $instance $master"
}

# COPIED GATES
set new_gates {}
foreach entry $eco_gates {
    lassign $entry name master source connections
    set gate [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach pair $connections {
        lassign $pair pin symbol
        [$gate findITerm $pin] connect [net_of $symbol]
    }
    dict set new_gates $name $gate
    puts $report "gate added $name $master (synthesis $source)"
}
foreach entry $eco_new_registers {
    lassign $entry name instance master d_symbol
    [[dict get $registers $name] findITerm D] connect [net_of $d_symbol]
    net_of reg:$name
}

# CHANGED REGISTERS
# Only D moves; the scan flop, its scan input, enable and clock stay as they are.
foreach entry $eco_changed_registers {
    lassign $entry name d_symbol
    set d [[dict get $registers $name] findITerm D]
    $d disconnect
    $d connect [net_of $d_symbol]
    puts $report "register changed [[dict get $registers $name] getName]"
}

# DEAD GATES
set removed 0
for {set pass 0} {$pass < 100} {incr pass} {
    set dead {}
    dict for {name inst} $old_cone {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [sinks_of [$iterm getNet]]]} {
                set used 1
            }
        }
        if {!$used} { lappend dead $name }
    }
    if {![llength $dead]} break
    foreach name $dead {
        set inst [dict get $old_cone $name]
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
        puts $report "gate removed $name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        dict unset old_cone $name
        incr removed
    }
}

# PLACES
# Each new cell goes to the mean of the pins that it shares nets with, found by repeated
# averaging; clocks, scan and nets of more than 40 pins are left out.
proc spread {movable fixed place rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        dict for {name inst} $movable {
            if {[dict exists $fixed $name]} continue
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
                set pins [$net getITerms]
                if {[llength $pins] > 40} continue
                foreach other $pins {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    set other_name [$cell getName]
                    if {[dict exists $movable $other_name]} {
                        if {![dict exists $place $other_name]} continue
                        lassign [dict get $place $other_name] x y
                    } else {
                        lassign [centre_of $cell] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                dict set place $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
            }
        }
    }
    return $place
}

set flop_cells [dict map {name entry} $new_flops { lindex $entry 0 }]
set movable {}
dict for {name inst} [dict merge $new_gates $flop_cells] {
    dict set movable [$inst getName] $inst
}
set place [spread $movable {} {} 30]

# CLOCKS
# A new flop takes the leaf of its peers' tree (the registers that share its clock in synthesis)
# whose sinks lie nearest to where its data would put it, and is placed beside the nearest of
# those sinks. The tree itself is not rebuilt.
set leaves {}
dict for {name inst} $registers {
    if {[dict exists $new_flops $name]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set leaf [$net getName]
    if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf [list [clock_source $inst] {}]
    }
    dict set leaves $leaf [list [lindex [dict get $leaves $leaf] 0] [concat [lindex [dict get $leaves $leaf] 1] [list [centre_of $inst]]]]
}
set fixed {}
dict for {name entry} $new_flops {
    lassign $entry flop source peers
    set roots {}
    foreach peer $peers {
        if {[dict exists $registers $peer] && ![dict exists $new_flops $peer]} {
            dict incr roots [clock_source [dict get $registers $peer]]
        }
    }
    if {![dict size $roots]} { utl::error FLW 976 "$name has no peer in the start database" }
    set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
    if {![dict exists $place [$flop getName]]} { utl::error FLW 975 "$name has no placed neighbour" }
    lassign [dict get $place [$flop getName]] x y
    set best ""
    set best_distance 0
    dict for {leaf entry} $leaves {
        lassign $entry leaf_root sinks
        if {$leaf_root ne $root} continue
        foreach sink $sinks {
            lassign $sink sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
                set best_place $sink
            }
        }
    }
    if {$best eq ""} { utl::error FLW 977 "no leaf of $root for $name" }
    [$flop findITerm CLK] connect [$block findNet $best]
    dict set place [$flop getName] $best_place
    dict set fixed [$flop getName] 1
    puts $report [format "clock %s leaf %s of %s, placed %.1f um from where its data would put it" \
        $name $best $root [expr {$best_distance / double($dbu)}]]
}
set place [spread $movable $fixed $place 30]
dict for {name inst} $movable {
    if {![dict exists $place $name]} { utl::error FLW 975 "$name has no placed neighbour" }
    lassign [dict get $place $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# SCAN
# A new flop goes into a chain right after the nearest flop of a chain of its clock port, so that
# no chain changes clock. It takes that flop's scan enable net.
set chains {}
set chain_file [open $::env(CHAINS_IN)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position instance clock
    dict set chains $instance [list $chain $position $clock]
}
close $chain_file
dict for {name entry} $new_flops {
    lassign $entry flop
    set clock [clock_port $flop]
    lassign [dict get $place [$flop getName]] x y
    set best ""
    set best_distance 0
    dict for {instance chain_entry} $chains {
        lassign $chain_entry chain position chain_clock
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} continue
        if {$chain_clock ne $clock} continue
        set output [[$inst findITerm QN] getNet]
        set next ""
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
        }
        if {$next eq ""} continue
        lassign [centre_of $inst] chain_x chain_y
        set distance [expr {abs($chain_x - $x) + abs($chain_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $inst $next $chain $position]
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 978 "no chain for $name" }
    lassign $best previous next chain position
    set previous_net [[$previous findITerm QN] getNet]
    [$flop findITerm SI] connect $previous_net
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    dict set chains [$flop getName] [list $chain $position [lindex [dict get $chains [$previous getName]] 2]]
    puts $report "scan $name into chain $chain after [$previous getName]"
}

# LEGALIZE
# Every cell of the start database is locked, so only the new cells move into the gaps.
proc legalize {block start_cells} {
    set locked {}
    foreach name $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize $block $start_cells

# REPAIR
# Slew, load and hold on the nets that the ECO made or moved. Every other net and every start
# cell is held as it is.
lassign [layout_snapshot $block] cells_now nets_now
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_now $name]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
utl::info FLW 980 "$held_nets nets held for the repair"
estimate_parasitics -placement
repair_design -verbose
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
repair_timing -hold {*}$margins -verbose
repair_design -verbose
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
legalize $block $start_cells

# CHANGED CELLS
lassign [layout_snapshot $block] cells_after nets_after
set changed_cells {}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
        dict set changed_cells $name 1
    }
}
set moved [lmap name $start_cells {
    expr {[dict exists $cells_after $name] && [lrange [dict get $cells_after $name] 1 end] ne [lrange [dict get $cells_before $name] 1 end] ? $name : [continue]}
}]
if {[llength $moved]} { utl::error FLW 981 "[llength $moved] start cells moved, such as [lindex $moved 0]" }

# FILL IN
# The old fill goes back wherever it clears every changed cell, under its old name, and the gaps
# around changed cells get new fill of the same masters.
set spans {}
foreach name [dict keys $changed_cells] {
    set box [[$block findInst $name] getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set fill_masters {}
foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    dict set fill_masters $master_name 1
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        puts $report "fill removed $name $master_name"
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO11_FILLER_ [lsort [dict keys $fill_masters]]
global_connect
check_placement
utl::info FLW 982 "$restored of [llength $fill] fill cells put back"

# TOUCHED NETS
# A net is routed again where its pins changed or a cell on it was added, resized or moved.
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
        continue
    }
    foreach pin $pins {
        if {[dict exists $changed_cells [lindex [split $pin /] 0]]} {
            dict set touched $name 1
            break
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added [llength [lmap name [dict keys $cells_after] { expr {[dict exists $cells_before $name] ? [continue] : $name} }]]
set gone [llength [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]]
puts $report "summary cells_added $added cells_removed $gone nets_touched [dict size $touched]"
utl::info FLW 983 "$added cells added, $gone removed, [dict size $touched] nets to route again"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $dir/route_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# SCAN CHAINS
# Traced from each scan input through SI and QN, and through the buffers and inverters on the
# links, as the block's chain table lists them.
proc next_in_chain {net} {
    set pending [list $net]
    for {set step 0} {$step < 64 && [llength $pending]} {incr step} {
        set following {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
            }
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    lappend following [[$cell findITerm Y] getNet]
                }
            }
        }
        set pending $following
    }
    return ""
}

set chain_table [open $::env(CHAINS_OUT) w]
puts $chain_table "chain\tposition\tinstance\tclock"
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set flop [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set position 0
    while {$flop ne ""} {
        puts $chain_table "$chain\t$position\t[$flop getName]\t[clock_port $flop]"
        incr position
        set flop [next_in_chain [[$flop findITerm QN] getNet]]
    }
}
close $chain_table
close $report

# OUTPUTS
# Written ahead of any extraction, which drops the router's patches.
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
