# UNITS KEPT
# The modules that the top instantiates stay as modules, their inner levels flattened, so that
# the cell report can be read by unit. The block's netlist is the flat one of synth.tcl.
set_keep_hierarchy $::env(SYNTH_KEEP)

# The clock-gating exceptions of synth.tcl name registers by their flat path. Inside a kept unit
# the instance and the register are joined by a slash, so the first dot of each name becomes
# one before the exceptions are set. Every instance of the top is kept, so this always holds.
rename set_clock_gating set_clock_gating_flat
proc set_clock_gating {args} {
    set index [lsearch -exact $args -except]
    if {$index >= 0} {
        set names {}
        foreach name [lindex $args $index+1] {
            lappend names [regsub {\.} $name /]
        }
        lset args $index+1 $names
    }
    set_clock_gating_flat {*}$args
}

# BLOCK SCRIPT
source tools/synth.tcl

# CELLS BY MODULE
report_cell_usage > $::env(SYNTH_OUT)/unit_cells.txt
