# CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set dir $::env(ECO_DIR)

# PARASITICS
# The start database is extracted in a session of its own, because extraction drops the router's
# patches and this session writes the database again. Nets that the repair makes or changes are
# estimated from placement, since they have no extracted parasitics.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file dirname [info script]]/global_route.tcl

# REPAIR VIEW
# As in the flow's repair after the clock tree, scan_en is left free so that shift paths are
# repaired too, and the SRAM inputs keep 50 ps of hold beyond the constraints.
unset_case_analysis [get_ports scan_en]
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]
set_clock_uncertainty -hold 58 $sram_clock_pins

# Cells with footprint (master less its Vt) and place, nets with their pins
proc layout_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set footprint [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {}]
        dict set cells [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $nets]
}

# FILL OUT
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
lassign [layout_snapshot $block] cells_before nets_before

# REPAIR
global_route -start_incremental
repair_design -verbose
set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
repair_timing -setup {*}$margins -repair_tns 100 -verbose
repair_timing -hold {*}$margins -verbose

# Hold repair can leave its own cells over the slew and load limits (one drove a 286 um wire to
# an SRAM input), so the limits are repaired once more.
repair_design -verbose

# VT BY SLACK
# With VT_SETUP_MARGIN set, LVT logic cells go back to their RVT twins, highest slack first, in
# batches. A swapped cell whose worst setup slack then falls under the margin (ps) is swapped back.
# The twins share the footprint and pins, so nothing moves and no net is routed again.
proc cell_slack {name} {
    set slacks [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        get_property $pin slack_max
    }]
    return [tcl::mathfunc::min {*}$slacks]
}

if {[info exists ::env(VT_SETUP_MARGIN)] && $::env(VT_SETUP_MARGIN) ne ""} {
    set margin $::env(VT_SETUP_MARGIN)
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(DECAP|FILLER|TAPCELL)} $master]} continue
        if {[$inst isDoNotTouch]} continue
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {$clock_cell || [[ord::get_db] findMaster ${base}_ASAP7_75t_R] eq "NULL"} continue
        set slack [cell_slack [$inst getName]]
        if {$slack >= $margin} {
            lappend candidates [list $slack [$inst getName] $master ${base}_ASAP7_75t_R]
        }
    }
    set swapped 0
    set restored_vt 0
    set batch_size 200
    set ordered [lsort -real -decreasing -index 0 $candidates]
    for {set first 0} {$first < [llength $ordered]} {incr first $batch_size} {
        set batch [lrange $ordered $first [expr {$first + $batch_size - 1}]]
        foreach entry $batch {
            lassign $entry slack name own twin
            replace_cell [get_cells $name] [get_lib_cells */$twin]
        }
        foreach entry $batch {
            lassign $entry slack name own twin
            if {[cell_slack $name] < $margin} {
                replace_cell [get_cells $name] [get_lib_cells */$own]
                incr restored_vt
            } else {
                incr swapped
            }
        }
    }
    utl::info FLW 963 "[llength $candidates] LVT cells with $margin ps of setup slack: $swapped to RVT, $restored_vt kept"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# LEGALIZE NEW AND RESIZED CELLS
# Cells that the repair left as they were are locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] footprint
    if {$footprint eq [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {}]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGED CELLS
lassign [layout_snapshot $block] cells_after nets_after
set changed_cells {}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
        dict set changed_cells $name 1
    }
}

# FILL IN
# The old fill goes back wherever it clears every changed cell, and the gaps around changed cells
# get new fill of the same masters.
set spans {}
foreach name [dict keys $changed_cells] {
    set box [[$block findInst $name] getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set fill_masters {}
foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    dict set fill_masters $master_name 1
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ [lsort [dict keys $fill_masters]]
global_connect
check_placement
utl::info FLW 962 "$restored of [llength $fill] fill cells put back"

# TOUCHED NETS
# A net is routed again where its pins changed or a cell on it was added, resized or moved.
set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
        continue
    }
    foreach pin $pins {
        if {[dict exists $changed_cells [lindex [split $pin /] 0]]} {
            dict set touched $name 1
            break
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 960 "[dict size $changed_cells] cells changed, [dict size $touched] nets to route again"

# ROUTE
global_route -end_incremental
set route_args [list -output_drc $dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    # A pin without access point (DRT-1231) can stop the route on a net that the ECO did not
    # touch. Every signal net is then routed again on its kept guides.
    if {$message ne "DRT-1231"} {
        error $message
    }
    utl::warn FLW 961 "detailed route stopped with DRT-1231, routing every signal net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args
}
global_connect

# OUTPUTS
# Written ahead of any extraction, which drops the router's patches.
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)

