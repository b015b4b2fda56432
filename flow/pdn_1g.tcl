# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_height 0.27

# RAILS AND M9 STRAPS
# Signals keep M1 to M7. The cell rails run parallel to M8, so they join the vertical M9 straps
# by via stacks under the straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
# One cut a layer keeps each stack narrow, so M3, M5 and M7 keep their tracks under a strap, and
# it avoids the V6 cut spacing that pdngen's two-cut arrays break.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Three VDD and VSS pairs over each macro, and pairs at about 12 um in every channel and band, so
# that each row meets a strap of both nets. With one pair a macro, fed from bumps at a 50 um
# pitch, the drop at the bank centres came to 7.6% (estimate after the tree, 75 mW); three pairs
# put a bump's pad over a macro strap more often and carry the macros' current in parallel.
# M9 has the sheet resistance of M8 in this kit (0.4 ohm a square at sign-off), so the straps are
# 1.6 um wide, a third more than at first, still under the width that asks for two cuts a via.
set strap_width 1.6
set strap_gap 1.2
set pair_span [expr {2 * $strap_width + $strap_gap}]
set band_pitch 12.0

proc add_pair {centre} {
    global core_x0 strap_width strap_gap pair_span
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch [expr {2 * $pair_span}] \
        -offset [format %.3f [expr {$centre - $pair_span / 2 - $core_x0}]] -number_of_straps 1
}

set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [$inst getName]]
}
set spans [lsort -real -index 0 $spans]

set free_from $core_x0
foreach span [concat $spans [list [list $core_x1 $core_x1 east_edge]]] {
    lassign $span west east name
    set gap [expr {$west - $free_from}]
    if {$gap >= $pair_span + 1.0} {
        set pairs [expr {max(1, int(round($gap / $band_pitch)))}]
        for {set i 0} {$i < $pairs} {incr i} {
            add_pair [expr {$free_from + $gap * ($i + 0.5) / $pairs}]
        }
    }
    if {$name ne "east_edge" && $east - $west >= $pair_span} {
        set macro_pairs [expr {max(1, min(3, int(($east - $west) / ($pair_span + 1.2))))}]
        set centre [expr {($west + $east) / 2}]
        if {$macro_pairs == 1} {
            # A macro with room for one pair only gets two, VDD VSS VDD VSS at the pitch of a
            # pair, overhanging its edges by up to 1 um. The tag macro is such a macro: a VSS
            # bump stands over it in the staggered pattern and the nearest VDD bumps are 25 um
            # away, so with one pair its whole current (3.4 mW at sign-off) came down one VDD
            # strap and its stacks, and it read 5.1% of drop (run 12).
            set step [expr {$strap_width + $strap_gap}]
            add_pair [expr {$centre - $step}]
            add_pair [expr {$centre + $step}]
        } else {
            for {set i 0} {$i < $macro_pairs} {incr i} {
                add_pair [expr {$west + ($east - $west) * ($i + 0.5) / $macro_pairs}]
            }
        }
    }
    set free_from [expr {max($free_from, $east)}]
}

# MACRO GRIDS
# The macros' M4 supply stripes join the M9 straps over them by stacks of up to four cuts a layer,
# at a pitch that keeps the V6 and V8 cut spacing. The tag macro's straps are fed at its ends
# only, where the M8 mesh meets them, and single-cut stacks left 20.8 mV at its centre (estimate
# for run 13). At the banks, single-cut stacks put most of a bank's drop in the stacks, so the
# bank pin read 17.9 mV of VSS drop at the centred bumps and 20.1 mV (3.19%) with the bumps a
# quarter pitch north (estimate on run 14).
define_pdn_grid -name macros -macro -cells {fakeram7_2048x39} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
define_pdn_grid -name tag_macro -macro -cells {fakeram7_256x32} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid tag_macro -layers {M4 M9} -max_columns 4 -cut_pitch 0.114

pdngen

# MACRO STACKS DOWN TO M7
# The M8 mesh below crosses the macros on the row grid, where it would short the M8 pads of the
# macros' stacks, which stand on the macros' M4 stripes. Each macro stack therefore stops at M7,
# and the pads under one M9 strap are joined by an upright M7 strap that meets every M8 strap of
# its net. The pads already close these M7 tracks over the macro, so the strap takes at most one
# more track. 0.416 um is a width that M7 allows, and it covers the four-cut pads (0.374 um).
set m7 [[ord::get_db_tech] findLayer M7]
set m8 [[ord::get_db_tech] findLayer M8]
set macro_m7_width 0.416
set pad_half_height 0.027

proc to_dbu {microns} {
    global dbu
    return [expr {int(round($microns * $dbu))}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc inside_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc lower_layer {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set columns [dict create]
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
            if {[$sbox getTechLayer] eq $m8 && [inside_macro [$sbox xCenter] [$sbox yCenter]]} {
                odb::dbSBox_destroy $sbox
            }
            continue
        }
        lassign [$sbox getViaXY] x y
        if {![inside_macro $x $y]} continue
        switch -- [lower_layer $sbox] {
            M6 {
                if {[dict exists $columns $x]} {
                    lassign [dict get $columns $x] low high
                    dict set columns $x [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
                } else {
                    dict set columns $x [list $y $y]
                }
            }
            M7 - M8 { odb::dbSBox_destroy $sbox }
        }
    }
    set half [expr {[to_dbu $macro_m7_width] / 2}]
    set pad [to_dbu $pad_half_height]
    dict for {x span} $columns {
        lassign $span low high
        odb::dbSBox_create $swire $m7 [expr {$x - $half}] [expr {$low - $pad}] [expr {$x + $half}] [expr {$high + $pad}] STRIPE
    }
}

# M8 MESH
# The straps of 1.0, now straight across the core. Stopped 0.5 um short of the macros, they left
# each bank fed only along its own M9 straps from above and below the macro, and an estimate on
# the 1.0 layout with the 1 GHz powers read 3.3% of drop at the tag macro and bank pins.
set mesh_width 0.36
set mesh_pitch [expr {6 * $row_height}]
set half_width [expr {$mesh_width / 2}]
set first_row [lindex [$block getRows] 0]
set vss_low [expr {[$first_row getOrient] in {R0 N}}]
set vdd_rail [expr {$core_y0 + ($vss_low ? $row_height : 0)}]
set strap_rails [dict create]
foreach {net_name first} [list VDD $vdd_rail VSS [expr {$vdd_rail + 3 * $row_height}]] {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    for {set y $first} {$y < $core_y1} {set y [expr {$y + $mesh_pitch}]} {
        odb::dbSBox_create $swire $m8 [to_dbu $core_x0] [to_dbu [expr {$y - $half_width}]] \
            [to_dbu $core_x1] [to_dbu [expr {$y + $half_width}]] STRIPE
        dict set strap_rails [to_dbu $y] $net_name
    }
}

# The single V8 cut of each rail stack under a strap goes, so that the pass below fills every
# crossing of M8 and M9 with a full array.
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [lower_layer $sbox] ne "M8"} continue
        lassign [$sbox getViaXY] x y
        if {[dict exists $strap_rails $y] && [dict get $strap_rails $y] eq $net_name} {
            odb::dbSBox_destroy $sbox
        }
    }
}

# ARRAYS ON THE NEW SHAPES
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
# A cut pitch of 0.114 um keeps the V7 and V8 cut spacing and the M8 to M9 cuts legal in the GDS.
add_pdn_connect -grid existing_grid -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch 0.114
