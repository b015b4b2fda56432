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

# M8 MESH
# Each M8 strap lies exactly over a rail of its own net, 6 rows apart per net with the nets 3 rows
# apart, and is narrow enough to clear the other net's via stacks a row away. At 10 rows the
# lateral drop to the die edges, which the staggered bumps leave 25 to 40 um from a pad, was
# 0.5 points higher. A strap joins M9 through the stack of its own rail under each M9 strap. It
# stops 0.5 um short of the macros, whose stacks stand on their M4 stripes, off the row grid.
# pdngen takes M8 parallel to the rails as channels that it cannot repair, so the straps are
# drawn here, and a second pass over the finished grid adds cuts wherever an M8 strap crosses M9
# with no rail stack under it. Over the macros the mesh continues on the macros' own stripes.
set mesh_width 0.36
set mesh_pitch [expr {6 * $row_height}]
set clearance 0.5
set first_row [lindex [$block getRows] 0]
set vss_low [expr {[$first_row getOrient] in {R0 N}}]
set vdd_rail [expr {$core_y0 + ($vss_low ? $row_height : 0)}]
set half_width [expr {$mesh_width / 2}]
set m8 [[ord::get_db_tech] findLayer M8]

proc to_dbu {microns} {
    global dbu
    return [expr {int(round($microns * $dbu))}]
}

foreach {net_name first} [list VDD $vdd_rail VSS [expr {$vdd_rail + 3 * $row_height}]] {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    for {set y $first} {$y < $core_y1} {set y [expr {$y + $mesh_pitch}]} {
        set blocked {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box yMin] / double($dbu) - $clearance > $y + $half_width} continue
            if {[$box yMax] / double($dbu) + $clearance < $y - $half_width} continue
            lappend blocked [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box xMax] / double($dbu) + $clearance}]]
        }
        set from $core_x0
        foreach span [concat [lsort -real -index 0 $blocked] [list [list $core_x1 $core_x1]]] {
            lassign $span west east
            if {$west - $from > 1.0} {
                odb::dbSBox_create $swire $m8 [to_dbu $from] [to_dbu [expr {$y - $half_width}]] \
                    [to_dbu [expr {min($west, $core_x1)}]] [to_dbu [expr {$y + $half_width}]] STRIPE
            }
            set from [expr {max($from, $east)}]
        }
    }
}

# M8 OVER THE MACROS
# The 2048x39 macros stand 166.6 um tall, so a mesh that stops at them leaves most of the core's
# height without a horizontal path: with it so, the tag macro's current ran 30 um along one M9
# strap and its rail read 7.8% of drop (run 11). Over a macro, each M8 strap lies exactly over one
# of the macro's own M4 supply stripes of its net, every third stripe a net, with the other net's
# strap halfway between. The macro's stacks to M9 then stand on a stripe of the same net as the
# M8 strap they pass, or 0.384 um from its centre, which a 0.48 um strap clears. The strap stays
# under 0.5 um wide, where the kit's wider spacing would start. Straps over macros that stand back
# to back join across the gap.
set macro_mesh_width 0.48
set macro_mesh_stride 3
set m4 [[ord::get_db_tech] findLayer M4]

proc stripe_centres {inst net_name} {
    global dbu m4
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    set box [$inst getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set orient [$inst getOrient]
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m4} continue
                set centre [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
                switch -- $orient {
                    R0 - MY { lappend centres [expr {$y0 + $centre}] }
                    MX - R180 { lappend centres [expr {$y0 + $height - $centre}] }
                    default { utl::error FLW 912 "[$inst getName] stands in $orient, which the macro mesh does not take" }
                }
            }
        }
    }
    if {[llength $centres] == 0} {
        utl::error FLW 913 "[$inst getName] has no M4 stripe of $net_name"
    }
    return [lsort -real -unique $centres]
}

# Straps as {net y} -> list of {west east}, merged where macros abut.
set macro_straps [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {double([$box xMin]) / $dbu}]
    set east [expr {double([$box xMax]) / $dbu}]
    set vdd_stripes [stripe_centres $inst VDD]
    set vss_stripes [stripe_centres $inst VSS]
    set chosen {}
    for {set i 0} {$i < [llength $vdd_stripes]} {incr i $macro_mesh_stride} {
        lappend chosen [list VDD [lindex $vdd_stripes $i]]
        set next [lindex $vdd_stripes [expr {$i + $macro_mesh_stride}]]
        if {$next eq ""} break
        set middle [expr {([lindex $vdd_stripes $i] + $next) / 2}]
        set nearest [lindex $vss_stripes 0]
        foreach y $vss_stripes {
            if {abs($y - $middle) < abs($nearest - $middle)} { set nearest $y }
        }
        lappend chosen [list VSS $nearest]
    }
    foreach strap $chosen {
        set key [list [lindex $strap 0] [format %.3f [lindex $strap 1]]]
        dict lappend macro_straps $key [list $west $east]
    }
}
set half_macro_width [expr {$macro_mesh_width / 2}]
dict for {key spans} $macro_straps {
    lassign $key net_name y
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span west east
        if {[llength $merged] > 0 && $west - [lindex $merged end 1] < 1.0} {
            lset merged end 1 [expr {max([lindex $merged end 1], $east)}]
        } else {
            lappend merged [list $west $east]
        }
    }
    foreach span $merged {
        lassign $span west east
        odb::dbSBox_create $swire $m8 [to_dbu $west] [to_dbu [expr {$y - $half_macro_width}]] \
            [to_dbu $east] [to_dbu [expr {$y + $half_macro_width}]] STRIPE
    }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
# A cut pitch of 0.114 um keeps the M8 to M9 cuts legal in the GDS.
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch 0.114
