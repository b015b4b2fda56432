# AFTER GLOBAL PLACEMENT
# The chains first, so that the spare flops stay off them.
source [file join [file dirname [info script]] scan_stitch_1g.tcl]
source [file join [file dirname [info script]] spares.tcl]
