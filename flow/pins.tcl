# PINS BY EDGE
# West: the charge stream. East: the potential stream. North: APB, clocks, resets and test.
# Each group is placed in bus order, centred on its edge, at a whole number of the layer's tracks.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
        if {![llength $found]} {
            utl::error FLW 901 "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

proc place_row {names layer edge centre pitch die_width die_height} {
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set west [ports_in_order {chg_data* chg_first chg_valid}]
place_row $west M4 west [expr {$die_height / 2}] 1.488 $die_width $die_height

set east [ports_in_order {pot_data* pot_exp* pot_first pot_valid}]
place_row $east M4 east [expr {$die_height / 2}] 1.488 $die_width $die_height

# The core clock lands near the middle of the north edge, over the hub.
set north [ports_in_order {scan_in* scan_en rst_n presetn pclk apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                           clk apb_prdata* apb_pready apb_pslverr scan_out*}]
place_row $north M5 north [expr {$die_width / 2}] 0.96 $die_width $die_height

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    utl::error FLW 902 "ports without a pin: $unplaced"
}
