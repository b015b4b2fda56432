# VIEWS OF ONE CORNER
# One corner is loaded in each session, so that each timing view carries its own corner's
# clock-to-output. The constraints are read without the port drivers, which the chip gives.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/conv3d_$corner.spef
read_spef $dir/conv3d_$corner.spef
write_timing_model -library_name conv3d_$corner $dir/conv3d_$corner.lib

# CORNER-FREE VIEWS
# The abstract and the netlists are the same at every corner and come with the first. The
# abstract's supply pins are completed from the DEF afterwards.
if {$::env(VIEW_FIRST)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog $dir/conv3d_physical.v
    write_verilog -remove_cells $physical $dir/conv3d.v
}
