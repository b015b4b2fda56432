# CORNERS
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(LAYOUT_DB)

set dir $::env(REPORT_DIR)
set name $::env(REPORT_NAME)
set summary [open $dir/$name.summary w]

# ROUTER VIOLATIONS
# Checked ahead of the extraction, which drops the router's patches.
drt::check_drc -output_file $dir/${name}_drc.rpt
set category [[ord::get_db_block] findMarkerCategory DRC]
puts $summary "router_violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]"

# PARASITICS
# One extraction, read for each corner on its own, so that the fast corner does not time on the
# slow corner's wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/$name.spef
read_spef -corner slow $dir/$name.spef
read_spef -corner fast $dir/$name.spef

# CONSTRAINTS
# Read once the parasitics are in, so that the port budgets count from the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# SLACK AND LIMITS
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        puts $summary [format "%s_%s_wns %.1f" $check $corner [worst_slack -$side -corner $corner]]
        puts $summary [format "%s_%s_tns %.1f" $check $corner [total_negative_slack -$side -corner $corner]]
    }
}
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "max_fanout_violations [sta::max_fanout_violation_count]"
close $summary

set report $dir/$name.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $report
}
report_design_area >> $report
