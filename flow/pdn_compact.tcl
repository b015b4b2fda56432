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

# The offset places the first strap's centre line, so a pair is centred by half a strap more.
proc add_pair {centre} {
    global core_x0 strap_width strap_gap pair_span
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch [expr {2 * $pair_span}] \
        -offset [format %.3f [expr {$centre - $pair_span / 2 + $strap_width / 2 - $core_x0}]] -number_of_straps 1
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
            # The second pair moves 1.2 um west. With the pairs a strap gap apart, the generator
            # dropped the VDD strap between them, and the tag macro's VDD was cut off.
            set step [expr {$strap_width + $strap_gap}]
            add_pair [expr {$centre - $step - $strap_gap}]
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

set m8 [[ord::get_db_tech] findLayer M8]

proc to_dbu {microns} {
    global dbu
    return [expr {int(round($microns * $dbu))}]
}

proc lower_layer {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc macro_at {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return $box
        }
    }
    return ""
}

# M8 MESH
# Each strap lies over a rail of its own net, 6 rows apart per net with the nets 3 rows apart,
# straight across the core and the macros, so that current can cross the macros sideways. Over a
# macro the strap widens to 0.48 um, which keeps it under the width where the wider M8 spacing
# starts and lets it cover more of the macro's M4 stripes of its net.
set mesh_width 0.36
set macro_mesh_width 0.48
set mesh_pitch [expr {6 * $row_height}]
set first_row [lindex [$block getRows] 0]
set vss_low [expr {[$first_row getOrient] in {R0 N}}]
set vdd_rail [expr {$core_y0 + ($vss_low ? $row_height : 0)}]
# The wide part stops 0.2 um short of an M9 strap that crosses the macro's edge, as over the tag
# macro. Under such a strap the cut arrays of the wide and the narrow part came too close (V8 cut
# spacing).
set wide_spans [dict create]
set m9_spans {}
foreach net_name {VDD VSS} {
    foreach sbox [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
            lappend m9_spans [list [$sbox xMin] [$sbox xMax]]
        }
    }
}
foreach box $macro_boxes {
    set west [$box xMin]
    set east [$box xMax]
    foreach span $m9_spans {
        lassign $span x0 x1
        if {$x0 < [$box xMin] && [$box xMin] < $x1} { set west [expr {max($west, $x1 + [to_dbu 0.2])}] }
        if {$x0 < [$box xMax] && [$box xMax] < $x1} { set east [expr {min($east, $x0 - [to_dbu 0.2])}] }
    }
    dict set wide_spans $box [list $west $east]
}
set strap_rails [dict create]
foreach {net_name first} [list VDD $vdd_rail VSS [expr {$vdd_rail + 3 * $row_height}]] {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    for {set y $first} {$y < $core_y1} {set y [expr {$y + $mesh_pitch}]} {
        odb::dbSBox_create $swire $m8 [to_dbu $core_x0] [to_dbu [expr {$y - $mesh_width / 2}]] \
            [to_dbu $core_x1] [to_dbu [expr {$y + $mesh_width / 2}]] STRIPE
        dict set strap_rails [to_dbu $y] $net_name
        foreach box $macro_boxes {
            set low [expr {[to_dbu $y] - [to_dbu [expr {$macro_mesh_width / 2}]]}]
            set high [expr {[to_dbu $y] + [to_dbu [expr {$macro_mesh_width / 2}]]}]
            if {$low < [$box yMin] || $high > [$box yMax]} continue
            lassign [dict get $wide_spans $box] west east
            odb::dbSBox_create $swire $m8 $west $low $east $high STRIPE
        }
    }
}

# MACRO STACKS
# A macro stack from M9 to one of the macro's M4 stripes stays only where its M8 pads lie wholly
# inside a strap of its own net, so that the stack goes straight down through the mesh. Every
# other stack would short the mesh or hang from M9 alone, and goes with its pads. No supply
# strap runs on M7 or below.
set strap_first [dict create VDD [to_dbu $vdd_rail] VSS [to_dbu [expr {$vdd_rail + 3 * $row_height}]]]
set strap_pitch [to_dbu $mesh_pitch]
set strap_half [to_dbu [expr {$macro_mesh_width / 2}]]

proc inside_strap {net_name box} {
    global strap_first strap_pitch strap_half
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set first [dict get $strap_first $net_name]
    set y [expr {$first + $strap_pitch * round(double($centre - $first) / $strap_pitch)}]
    if {[$box yMin] < $y - $strap_half || [$box yMax] > $y + $strap_half} {
        return 0
    }
    global wide_spans
    set macro [macro_at [$box xMin] $y]
    if {$macro eq ""} {
        return 0
    }
    lassign [dict get $wide_spans $macro] west east
    return [expr {[$box xMin] >= $west && [$box xMax] <= $east && $y - $strap_half >= [$macro yMin]
                  && $y + $strap_half <= [$macro yMax]}]
}

set kept 0
set removed 0
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set stacks [dict create]
    set pads [dict create]
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
            lassign [$sbox getViaXY] x y
            if {[macro_at $x $y] ne ""} {
                dict lappend stacks "$x $y" $sbox
            }
        } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
            dict lappend pads "[expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]" $sbox
        }
    }
    dict for {point vias} $stacks {
        set covered 1
        foreach sbox $vias {
            foreach shape [$sbox getViaBoxes] {
                if {[$shape getTechLayer] eq $m8 && ![inside_strap $net_name $shape]} {
                    set covered 0
                }
            }
        }
        if {$covered} {
            # The V8 cuts go too: the pass below puts a full array at every crossing of M8 and M9.
            foreach sbox $vias {
                if {[lower_layer $sbox] eq "M8"} {
                    odb::dbSBox_destroy $sbox
                }
            }
            incr kept
            continue
        }
        foreach sbox $vias {
            odb::dbSBox_destroy $sbox
        }
        if {[dict exists $pads $point]} {
            foreach sbox [dict get $pads $point] {
                odb::dbSBox_destroy $sbox
            }
        }
        incr removed
    }
}
utl::info FLW 921 "macro stacks: $kept through the M8 mesh, $removed removed"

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
# A cut pitch of 0.114 um keeps the M8 to M9 cuts legal in the GDS.
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch 0.114
