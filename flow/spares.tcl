# SPARE CELLS
# The flow sources this file after scan stitching, so no chain takes the spare flops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::env(DONT_USE_CELLS)]} {
    utl::error FLW 985 "DONT_USE_CELLS is not set, so the barred masters are not known"
}
set barred $::env(DONT_USE_CELLS)

# INVx1_ASAP7_75t_R, INVx2_ASAP7_75t_L and INVxp33_ASAP7_75t_R all have the function INV.
proc spare_function {name} {
    if {[regexp {^(.+?)x(p?[0-9][0-9a-zA-Z]*)_ASAP7_75t_[A-Z]+$} $name -> function]} {
        return $function
    }
    return ""
}

proc spare_allowed {name barred} {
    foreach pattern $barred {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

proc spare_area {master} {
    return [expr {wide([$master getWidth]) * [$master getHeight]}]
}

# LOGIC CELLS
set logic {}
set uses {}
set function_uses {}
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 986 "spare cells exist already ([$inst getName])"
    }
    if {[$master isBlock]} {
        lappend blocked [$inst getBBox]
        continue
    }
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name]} continue
    lappend logic $inst
    dict incr uses [regsub {_ASAP7_75t_[A-Z]+$} $name {}]
    dict incr function_uses [spare_function $name]
}
if {![llength $logic]} {
    utl::error FLW 987 "no logic cell in the block"
}

# The detailed placement keeps every cell that is not a member out of a placement region, so a
# spare that starts in one joins that region's group.
set fences {}
foreach region [$block getRegions] {
    set region_group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        if {$region_group eq ""} {
            lappend blocked $box
        } else {
            lappend fences [list $box $region_group]
        }
    }
}

# ALLOWED RVT MASTERS
set library {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set function [spare_function $name]
        if {$function eq "" || ![string match *_ASAP7_75t_R $name] || ![spare_allowed $name $barred]} continue
        dict lappend library $function $master
    }
}

# MIX
# Each function gets the RVT variant of its most used allowed size, or its smallest allowed size
# when the block uses none.
proc spare_master {function library uses} {
    set chosen ""
    set chosen_uses 0
    set by_area [lsort -integer -index 0 [lmap master [dict get $library $function] { list [spare_area $master] $master }]]
    foreach master [lmap item $by_area { lindex $item 1 }] {
        set footprint [regsub {_ASAP7_75t_R$} [$master getName] {}]
        set count [expr {[dict exists $uses $footprint] ? [dict get $uses $footprint] : 0}]
        if {$chosen eq "" || $count > $chosen_uses} {
            set chosen $master
            set chosen_uses $count
        }
    }
    return $chosen
}

# The library has no MUX2, so AO22 stands in for it, with the group's inverter on the select.
set classes {
    flop     {^(SDF|DFF)}  {}
    inverter {^INV$}       {}
    nand2    {^NAND2$}     {}
    nor2     {^NOR2$}      {}
    aoi      {^AOI[0-9]+$} {}
    oai      {^OAI[0-9]+$} {}
    mux2     {^MUX2$}      {^AO22$}
    xor2     {^XOR2$}      {}
}
set mix {}
foreach {class pattern stand_in} $classes {
    set candidates [lsearch -all -inline -regexp [dict keys $library] $pattern]
    if {![llength $candidates] && $stand_in ne ""} {
        set candidates [lsearch -all -inline -regexp [dict keys $library] $stand_in]
        utl::info FLW 988 "no allowed $class in the library, [join $candidates {, }] stands in"
    }
    if {![llength $candidates]} {
        utl::error FLW 989 "no allowed RVT master for the $class spares"
    }
    set best ""
    foreach function $candidates {
        set count [expr {[dict exists $function_uses $function] ? [dict get $function_uses $function] : 0}]
        if {$best eq "" || $count > $best_count} {
            set best $function
            set best_count $count
        }
    }
    dict set mix $best [spare_master $best $library $uses]
}
set required [dict size $mix]

proc spare_overlaps {box other} {
    lassign $box x0 y0 x1 y1
    return [expr {$x0 < [$other xMax] && $x1 > [$other xMin] && $y0 < [$other yMax] && $y1 > [$other yMin]}]
}

# GRID
# Bins of at most 40 um leave every cell within 28 um (half a bin's diagonal) of its bin's centre.
set pitch 40.0
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($pitch * $dbu)))}]
set rows [expr {int(ceil([$core dy] / ($pitch * $dbu)))}]
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double([$core dy]) / $rows}]
set bins {}
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) / $bin_width)))}]
    set row [expr {max(0, min($rows - 1, int(($y - [$core yMin]) / $bin_height)))}]
    dict lappend bins [list $row $column] [list $x $y $inst]
}

# A bin without logic cells at placement still gets a group where it has free rows, because clock,
# repair and hold buffers can land there later.
set step [expr {2 * $dbu}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {[dict exists $bins [list $row $column]]} continue
        set x0 [expr {[$core xMin] + $column * $bin_width}]
        set y0 [expr {[$core yMin] + $row * $bin_height}]
        set free 0
        for {set y [expr {$y0 + $step / 2}]} {!$free && $y < $y0 + $bin_height} {set y [expr {$y + $step}]} {
            for {set x [expr {$x0 + $step / 2}]} {!$free && $x < $x0 + $bin_width} {set x [expr {$x + $step}]} {
                set point [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
                set on_row 0
                foreach site_row [$block getRows] {
                    set box [$site_row getBBox]
                    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                        set on_row 1
                        break
                    }
                }
                if {!$on_row} continue
                set free 1
                foreach macro $blocked {
                    if {[spare_overlaps $point $macro]} {
                        set free 0
                        break
                    }
                }
            }
        }
        if {$free} {
            dict set bins [list $row $column] {}
        }
    }
}
set groups [dict size $bins]

# GROUP SIZE
# The required classes come first, then the most used functions until the group is full.
# The clock trees, the repairs and the hold cells add about a third more cells after placement
# (64,272 placed logic cells became 84,591 routed in the derivative), so 1.3% now is about 1% then.
set target [expr {0.013 * [llength $logic]}]
set size [expr {max($required, int(round($target / $groups)))}]
foreach {function count} [lsort -stride 2 -index 1 -integer -decreasing $function_uses] {
    if {[dict size $mix] >= $size} break
    if {[dict exists $mix $function] || ![dict exists $library $function]} continue
    dict set mix $function [spare_master $function $library $uses]
}
set size [dict size $mix]
set count [expr {$size * $groups}]
dict for {function master} $mix {
    set footprint [regsub {_ASAP7_75t_R$} [$master getName] {}]
    set most ""
    dict for {used number} $uses {
        if {[spare_function ${used}_ASAP7_75t_R] eq $function && ($most eq "" || $number > [dict get $uses $most])} {
            set most $used
        }
    }
    if {$most ne "" && $most ne $footprint} {
        utl::info FLW 990 "$function: ${most} is barred, [$master getName] is taken"
    }
}
utl::info FLW 991 "spare mix of $size: [join [lmap master [dict values $mix] { $master getName }] {, }]"
utl::info FLW 992 "[format {%d groups on a %d by %d grid of %.1f by %.1f um bins} $groups $columns $rows \
    [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}]]"
utl::info FLW 993 "[format {%d spare cells, %.2f%% of %d logic cells, and %d ties} $count \
    [expr {100.0 * $count / [llength $logic]}] [llength $logic] $groups]"

# ROWS
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]

# A place moved onto the sites of its row, with the placement group that holds it, or nothing when
# no row is there or a macro is.
proc spare_spot {x y master row_spans row_height row_base blocked fences} {
    set y [expr {$row_base + round(double($y - $row_base) / $row_height) * $row_height}]
    if {![dict exists $row_spans $y]} { return "" }
    # Before legalisation a cell can stand in a macro's halo, off every row: the nearest span of
    # its row takes it then, if that is within 20 rows' height.
    set best ""
    set best_distance [expr {20 * $row_height}]
    foreach span [dict get $row_spans $y] {
        lassign $span x0 x1
        if {$x1 - $x0 < [$master getWidth]} continue
        set distance [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 + 1 : 0)}]
        if {$distance < $best_distance} {
            set best $span
            set best_distance $distance
        }
    }
    if {$best eq ""} { return "" }
    lassign $best x0 x1 site orient
    set x [expr {max($x0, $x)}]
    set x [expr {$x0 + round(double(min($x, $x1 - [$master getWidth]) - $x0) / $site) * $site}]
    if {$x + [$master getWidth] > $x1} { set x [expr {$x - $site}] }
    set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    foreach macro $blocked {
        if {[spare_overlaps $box $macro]} { return "" }
    }
    set fence_group ""
    foreach fence $fences {
        if {[spare_overlaps $box [lindex $fence 0]]} { set fence_group [lindex $fence 1] }
    }
    return [list $x $y $orient $fence_group]
}

# GROUPS
# A group starts as a column of rows at its bin's centre, or, where a macro covers the centre, on
# the logic cell nearest it that has a free row. Taking the nearest cell even where the centre is
# free left cells at the core's edge 32 um from a group, because a bin's cells can lie all to one
# side. The detailed placement then moves the group aside.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} {
    utl::error FLW 994 "TIELOx1_ASAP7_75t_R is not in the libraries"
}
set spares {}
set ties {}
set tie_nets {}
set group 0
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $bins]]] {
    lassign $key row column
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $bin_width}]
    set centre_y [expr {[$core yMin] + ($row + 0.5) * $bin_height}]
    set anchor [spare_spot [expr {int($centre_x)}] [expr {int($centre_y)}] $tie_master \
        $row_spans $row_height $row_base $blocked $fences]
    if {$anchor eq ""} {
        set nearest [lsort -real -index 0 [lmap cell [dict get $bins $key] {
            lassign $cell x y inst
            list [expr {hypot($x - $centre_x, $y - $centre_y)}] $inst
        }]]
        foreach item $nearest {
            set inst [lindex $item 1]
            set anchor [spare_spot {*}[$inst getLocation] [$inst getMaster] \
                $row_spans $row_height $row_base $blocked $fences]
            if {$anchor ne ""} break
        }
    }
    if {$anchor eq ""} {
        # Last, the point of the bin's rows nearest its centre.
        set best_distance ""
        dict for {y spans} $row_spans {
            foreach span $spans {
                lassign $span x0 x1
                set x [expr {min(max(int($centre_x), $x0), $x1 - [$tie_master getWidth])}]
                set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
                if {$distance < 0.75 * hypot($bin_width, $bin_height)
                    && ($best_distance eq "" || $distance < $best_distance)} {
                    set spot [spare_spot $x $y $tie_master $row_spans $row_height $row_base $blocked $fences]
                    if {$spot ne ""} {
                        set anchor $spot
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {$anchor eq ""} {
        utl::error FLW 995 "no free row near the centre of bin $column, $row"
    }

    set net [odb::dbNet_create $block spare_g${group}_low]
    set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    set members [list $tie]
    dict for {function master} $mix {
        set inst [odb::dbInst_create $block $master spare_g${group}_[string tolower $function]_0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
        lappend members $inst
        lappend spares $inst
    }

    # Rows taken in turn above and below the anchor: 0, +1, -1, +2 and so on.
    set step 0
    foreach inst $members {
        set spot ""
        while {$spot eq "" && $step < 8 * $size} {
            set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
            set spot [spare_spot [lindex $anchor 0] [expr {[lindex $anchor 1] + $offset * $row_height}] \
                [$inst getMaster] $row_spans $row_height $row_base $blocked $fences]
            incr step
        }
        if {$spot eq ""} {
            utl::error FLW 998 "no free row for [$inst getName] near its group"
        }
        lassign $spot x y orient fence_group
        if {$fence_group ne ""} { $fence_group addInst $inst }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength [$net getITerms]] < 2} {
        utl::error FLW 996 "spare group $group has no tied input"
    }
    lappend ties $tie
    lappend tie_nets $net
    incr group
}

# SUPPLY PINS
# The instances and nets are marked do-not-touch only now, because no pin of a marked instance
# can be connected.
global_connect
foreach inst [concat $ties $spares] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 997 "[$inst getName] [[$iterm getMTerm] getName] has no supply after global_connect"
        }
    }
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
