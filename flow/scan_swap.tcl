# SCAN SWAP
# Every plain flip-flop becomes its scan twin, with the scan enable on SE. The scan input stays open
# until the chains are stitched after global placement. The reset synchronisers' first stages
# (DFFASRHQN) have no twin and stay as they are.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L)$} $master_name -> edge size vt]} {
        return "SDF${edge}x${size}_ASAP7_75t_${vt}"
    }
    return ""
}

# The twin has two pins more, so each flop is made anew under its own name and takes over the nets.
proc swap_in_twin {inst twin scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name ne ""} { lappend flops [$inst getName] $twin_name }
}

set swapped 0
set db [ord::get_db]
foreach {name twin_name} $flops {
    set inst [$block findInst $name]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 921 "[$inst getName] has no twin $twin_name in the library set"
    }
    swap_in_twin $inst $twin $scan_enable
    incr swapped
}

# Clock gates that synthesis added have their test enable tied low; shift needs them open.
set gates [lmap inst [$block getInsts] {
    expr {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set opened 0
foreach inst $gates {
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    if {$tie eq "NULL" || $tie eq $scan_enable} continue
    set tie_cell ""
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tie_cell [$iterm getInst]
        }
    }
    if {$tie_cell eq ""} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
    if {[llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie
    }
}

set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF*_ASAP7_75t_* $name] && ![string match DFFASRHQN* $name]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    utl::error FLW 922 "flops without a scan twin: [lrange $left 0 9]"
}
utl::info FLW 923 "scan swap: $swapped flops, $opened clock gates opened to scan_en"
