# MACRO PLACEMENT
# west | input band | B0> <B1 B2> <B3 | centre, tags | B4> <B5 B6> <B7 | coef> | coef channel, output band | east
# The 2048x39 macros have their pins on the west edge in R0, so MY faces them east. They stand
# upright, centred in y, in face-to-face pairs that share one pin channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]

# A configuration may set the bands and channels; these are release 1.0's.
set input_band [expr {[info exists ::env(MACRO_INPUT_BAND)] ? $::env(MACRO_INPUT_BAND) : 20.0}]
set pair_channel [expr {[info exists ::env(MACRO_PAIR_CHANNEL)] ? $::env(MACRO_PAIR_CHANNEL) : 8.0}]
set output_band [expr {[info exists ::env(MACRO_OUTPUT_BAND)] ? $::env(MACRO_OUTPUT_BAND) : 14.0}]
set site_width 0.054
# Macros that stand back to back keep their M4 obstructions, which reach their edges, 0.072 um
# apart: the M4 spacing to wide metal. Snapped to the site grid alone they came 0.028 um apart.
set back_gap 0.072
# Macro corners sit on a 2.16 um grid from the die origin, the common multiple of the rows and
# of the M4 tracks that the macros' pins lie on. The core starts on that grid too.
set macro_grid 2.16

proc macro_named {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $master
            && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set bank_master fakeram7_2048x39
set bank_width [expr {double([[[macro_named $bank_master u_bank0*] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[macro_named $bank_master u_bank0*] getMaster] getHeight]) / $dbu}]
set bank_y [snap_near [expr {$core_y + ($core_height - $bank_height) / 2}] $macro_grid]

# WEST GROUP
set x [expr {$core_x + $input_band}]
foreach {left right} {0 1 2 3} {
    put_macro [macro_named $bank_master "u_bank$left*"] $x $bank_y MY
    set x [snap_up [expr {$x + $bank_width + $pair_channel}] $site_width]
    put_macro [macro_named $bank_master "u_bank$right*"] $x $bank_y R0
    set x [snap_up [expr {$x + $bank_width + $back_gap}] $site_width]
}
set centre_west $x

# EAST GROUP, laid out from the east edge inwards
set coef_x [snap_down [expr {$core_x + $core_width - $output_band - $pair_channel - $bank_width}] $site_width]
put_macro [macro_named $bank_master u_coef*] $coef_x $bank_y MY
set x $coef_x
foreach {right left} {7 6 5 4} {
    set x [snap_down [expr {$x - $bank_width - $back_gap}] $site_width]
    put_macro [macro_named $bank_master "u_bank$right*"] $x $bank_y R0
    set x [snap_down [expr {$x - $pair_channel - $bank_width}] $site_width]
    put_macro [macro_named $bank_master "u_bank$left*"] $x $bank_y MY
}
set centre_east $x

# TAG MACRO
# In the centre, between the lanes, with its pins facing west.
set tags [macro_named fakeram7_256x32 u_tags*]
set tags_width [expr {double([[$tags getMaster] getWidth]) / $dbu}]
set tags_height [expr {double([[$tags getMaster] getHeight]) / $dbu}]
set tags_x [snap_down [expr {($centre_west + $centre_east - $tags_width) / 2}] $site_width]
set tags_y [snap_near [expr {$core_y + ($core_height - $tags_height) / 2}] $macro_grid]
put_macro $tags $tags_x $tags_y R0

utl::info FLW 912 [format "centre from %.2f to %.2f um, %.2f um wide" $centre_west $centre_east [expr {$centre_east - $centre_west}]]
