# Tap cells hold no logic and stay out of the netlist.
read_db $::env(LAYOUT_DB)
set taps {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} { lappend taps [$master getName] }
    }
}
write_verilog -remove_cells $taps $::env(LAYOUT_NETLIST)
