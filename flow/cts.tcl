# CLOCK WIRES
# The tree is routed on M5 and above, not at the platform's blended 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the ten macros a tree of their own, clocked well before the
# registers that face them. Their clock pins come off the clock net here and go onto a leaf of
# the register tree after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
