# PLACEMENT REGIONS
# The crossbar registers of a bank pair sit in the pin channel that the pair shares, over the
# banks' height, and the coefficient port's registers in the coefficient macro's channel; their
# logic follows them. The packer and the output stream get no region: in the input band the FX
# hold reached its 2,474 registers from the centre 805 ps late. The flow sources this file inside
# a procedure, so what the procedures share is global.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::keep_out 1.0
set ::pair_channel [expr {[info exists ::env(MACRO_PAIR_CHANNEL)] ? $::env(MACRO_PAIR_CHANNEL) : 8.0}]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
    global dbu
    return [expr {int(round($value * $dbu))}]
}

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
                [$inst getOrient]]
        }
    }
    utl::error FLW 941 "no macro matches $pattern"
}

# The pin channel of a macro: east of it in MY, west of it in R0, up to its partner or, with
# none, as wide as a pair channel.
proc channel_of {pattern} {
    global keep_out pair_channel
    lassign [macro_box $pattern] x0 y0 x1 y1 orient
    set partners {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend partners [microns [$box xMin]] [microns [$box xMax]]
    }
    if {$orient eq "MY"} {
        set east [tcl::mathfunc::min [expr {$x1 + $pair_channel}] {*}[lmap x $partners { expr {$x > $x1 + 0.1 ? $x : 1e9} }]]
        return [list [expr {$x1 + $keep_out}] $y0 [expr {$east - $keep_out}] $y1]
    }
    set west [tcl::mathfunc::max [expr {$x0 - $pair_channel}] {*}[lmap x $partners { expr {$x < $x0 - 0.1 ? $x : -1e9} }]]
    return [list [expr {$west + $keep_out}] $y0 [expr {$x0 - $keep_out}] $y1]
}

proc add_region {name box} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    dict set ::groups $name [odb::dbGroup_create $region $name]
}

# The crossbar's bank ports are packed words: 39 data and 11 address bits a bank.
proc region_of {name} {
    if {[regexp {^u_coef_port\.(access_|coef_rdata)} $name]} { return coef_channel }
    if {[regexp {^u_xbar\.bank_wdata\[(\d+)\]} $name -> bit]} { return pair[expr {$bit / 39 / 2}]_channel }
    if {[regexp {^u_xbar\.bank_addr\[(\d+)\]} $name -> bit]} { return pair[expr {$bit / 11 / 2}]_channel }
    if {[regexp {^u_xbar\.(bank|select)_\w+\[(\d)\]} $name -> kind bank]} { return pair[expr {$bank / 2}]_channel }
    return ""
}

set ::groups {}
add_region coef_channel [channel_of u_coef*]
for {set pair 0} {$pair < 4} {incr pair} {
    add_region pair${pair}_channel [channel_of u_bank[expr {2 * $pair}]*]
}

set members {}
foreach inst [$block getInsts] {
    set name [region_of [string map {\\ ""} [$inst getName]]]
    if {$name eq ""} continue
    [dict get $::groups $name] addInst $inst
    dict incr members $name
}
dict for {name group} $::groups {
    if {![dict exists $members $name]} {
        utl::error FLW 942 "region $name takes no register"
    }
    utl::info FLW 943 "region $name: [dict get $members $name] registers"
}
