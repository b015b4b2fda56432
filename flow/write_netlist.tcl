# Tap cells hold no logic and stay out of the netlist. With NETLIST_LOGIC_ONLY set, so do the
# decap and fill cells of a routed database.
read_db $::env(LAYOUT_DB)
set logic_only [expr {[info exists ::env(NETLIST_LOGIC_ONLY)] && $::env(NETLIST_LOGIC_ONLY) ne ""}]
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[$master getType] eq "CORE_WELLTAP"} {
            lappend physical $name
        } elseif {$logic_only && ([$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name])} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
