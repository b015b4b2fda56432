# TIMING AND CONGESTION AFTER PLACEMENT, slow corner, functional mode

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set dir $::env(REPORT_DIR)
report_worst_slack -max -digits 1 > $dir/place_timing.txt
report_tns -digits 1 >> $dir/place_timing.txt
report_worst_slack -min -digits 1 >> $dir/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $dir/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/place_paths.txt
report_design_area >> $dir/place_timing.txt

# Congestion from a global route with the flow's layer settings.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $dir/place_congestion.rpt
