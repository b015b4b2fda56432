# SCAN STITCH, 1 GHZ GRADE
# The chains of scan_stitch.tcl, then each chain's ends moved to its pins: the head becomes the
# flop of its clock nearest its scan_in pin, and the tail the one nearest its scan_out pin, taken
# from any chain of that clock. A 0.5 ns functional budget on the scan ports leaves no room for a
# wire across the core, while a flop-to-flop scan hop inside has the whole cycle.
source [file join [file dirname [info script]] scan_stitch.tcl]

proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {insts point skip} {
    lassign $point px py
    set best ""
    set best_distance 1e18
    foreach inst $insts {
        if {[dict exists $skip [$inst getName]]} continue
        set distance [expr {abs([x_of $inst] - $px) + abs([y_of $inst] - $py)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# CHAIN ORDER FROM THE RECORD
set orders [lrepeat [expr {$clk_chains + 1}] {}]
set handle [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position name
    lset orders $chain [concat [lindex $orders $chain] [list [$block findInst $name]]]
}
close $handle

# ENDS
# Heads first, then tails; a flop that became an end is not moved again.
set ends {}
set tail_pools {}
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
    set root [expr {$chain < $clk_chains ? "clk" : "pclk"}]
    set pool [expr {$chain < $clk_chains ? $flops : $pclk_flops}]
    set head [nearest $pool [pin_centre "scan_in\[$chain\]"] $ends]
    dict set ends [$head getName] 1
    if {![dict exists $tail_pools $root]} {
        dict set tail_pools $root [lmap inst $pool {
            if {[is_first_stage $inst $root]} continue
            set inst
        }]
    }
    set tail [nearest [dict get $tail_pools $root] [pin_centre "scan_out\[$chain\]"] $ends]
    dict set ends [$tail getName] 1
    for {set other 0} {$other <= $clk_chains} {incr other} {
        lset orders $other [lmap inst [lindex $orders $other] {
            if {$inst eq $head || $inst eq $tail} continue
            set inst
        }]
    }
    lset orders $chain [concat [list $head] [lindex $orders $chain] [list $tail]]
}

# RESTITCH
# The scan output's sink (the port or its buffer) moves from the old tail's output to the new one.
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
    set root [expr {$chain < $clk_chains ? "clk" : "pclk"}]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set sink [[$driver getInst] findITerm A]
    } else {
        set sink $port
    }
    set source [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst [lindex $orders $chain] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [output_net $inst]
        puts $record "$chain\t$position\t[$inst getName]\t$root"
        incr position
    }
    $sink disconnect
    $sink connect $source
    utl::info FLW 936 "scan chain $chain: $position flops, head [[lindex $orders $chain 0] getName], tail [[lindex $orders $chain end] getName]"
}
close $record
