# SCAN STITCH
# Eight chains by location: chains 0 to 6 take the clk flops in seven strips from west to east,
# chain 7 takes every pclk flop, so no chain changes clock. Each chain runs down the west half of
# its strip and back up the east half, from its scan_in pin to its scan_out pin on the north edge.
# The chain order goes to scan_chains.tsv beside the database.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7
set band [expr {int(5.4 * $dbu)}]

proc is_scan_flop {inst} {
    return [string match SDF*_ASAP7_75t_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock port that a register's clock comes from, through buffers, inverters and gates.
proc clock_root {inst} {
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

# A flop whose D comes straight from a flop of another clock is a synchroniser's first stage.
proc is_first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {![string match *DFF* [[$source getMaster] getName]] && ![is_scan_flop $source]} { return 0 }
    return [expr {[clock_root $source] ne $root}]
}

proc x_of {inst} { return [lindex [$inst getLocation] 0] }
proc y_of {inst} { return [lindex [$inst getLocation] 1] }

# Bands of rows, each taken across in alternate directions; downwards or upwards overall.
proc snake {insts downwards band} {
    set keyed [lmap inst $insts { list [expr {[y_of $inst] / $band}] [x_of $inst] $inst }]
    set order [lsort -integer -index 0 {*}[expr {$downwards ? "-decreasing" : "-increasing"}] $keyed]
    set result {}
    set rows {}
    foreach item $order { dict lappend rows [lindex $item 0] $item }
    set eastwards 1
    dict for {row items} $rows {
        set sorted [lsort -integer -index 1 {*}[expr {$eastwards ? "-increasing" : "-decreasing"}] $items]
        foreach item $sorted { lappend result [lindex $item 2] }
        set eastwards [expr {!$eastwards}]
    }
    return $result
}

proc strip_order {insts band} {
    set xs [lsort -integer [lmap inst $insts { x_of $inst }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach inst $insts {
        if {[x_of $inst] < $middle} { lappend west $inst } else { lappend east $inst }
    }
    return [concat [snake $west 1 $band] [snake $east 0 $band]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 931 "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The scan output is tied low until now, maybe behind the port's buffer: the chain's last
# output takes the tie's place.
proc drive_scan_out {name net} {
    set port_net [port_net $name]
    set driver [driver_of $port_net]
    set sink ""
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set sink [[$driver getInst] findITerm A]
        set tie_net [$sink getNet]
    } else {
        set tie_net $port_net
    }
    set tie [expr {$tie_net eq "NULL" ? "" : [driver_of $tie_net]}]
    if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        utl::error FLW 932 "$name is not tied off; it cannot take a chain"
    }
    if {$sink ne ""} {
        $sink disconnect
        $sink connect $net
    } else {
        [[ord::get_db_block] findBTerm $name] disconnect
        [[ord::get_db_block] findBTerm $name] connect $net
    }
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
}

# DOMAINS
set flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root $inst]
    switch $root {
        clk { lappend flops $inst }
        pclk { lappend pclk_flops $inst }
        default { utl::error FLW 933 "[$inst getName] has no clock from clk or pclk ($root)" }
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        utl::error FLW 934 "[$inst getName] is clocked on the falling edge and needs a lockup"
    }
}

# CHAINS
set by_x [lsort -integer -index 0 [lmap inst $flops { list [x_of $inst] $inst }]]
set per_chain [expr {int(ceil(double([llength $by_x]) / $clk_chains))}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set strip [lmap item [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $item 1 }]
    lappend chains [strip_order $strip $band]
}
lappend chains [strip_order $pclk_flops $band]

# STITCH
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock"
set chain 0
foreach order $chains {
    set root [expr {$chain < $clk_chains ? "clk" : "pclk"}]
    set last [lindex $order end]
    if {[is_first_stage $last $root]} {
        set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    set source [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [output_net $inst]
        puts $record "$chain\t$position\t[$inst getName]\t$root"
        incr position
    }
    drive_scan_out "scan_out\[$chain\]" $source
    utl::info FLW 935 "scan chain $chain: $position flops on $root"
    incr chain
}
close $record
