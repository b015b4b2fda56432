# CLOCKS, COMPACT DERIVATIVE
# Times in ps and loads in fF, the units of the ASAP7 libraries.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ideal until the tree is built, propagated from then on.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their arcs get twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# MODE
# Functional mode: the scan chains and the clock gates' test enable are held off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2.0 [all_outputs]
set_load 4.0 [get_ports pot_*]

source /opt/signoff/sdc.tcl

# WEST STREAM (clk)
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 410 [get_ports chg_*]
set_input_delay {*}$core_outside -min 0 [get_ports chg_*]

# EAST STREAM (clk)
set_output_delay {*}$core_outside -max 590 [get_ports pot_*]
set_output_delay {*}$core_outside -min 0 [get_ports pot_*]

# APB (pclk)
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_outside -max 5000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -min 0 [get_ports -filter "direction == output" apb_*]

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk. In functional mode the ports are quiet; half a
# core period on each keeps their wires short.
set_input_delay {*}$core_outside -max 588 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 588 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb_outside -max 588 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 588 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the clears of the two
# reset synchronisers' first stages. The bound keeps both domains' assertion within a core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
# The synchronisers take the release, so the raw resets have no hold relation to a clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN clk AND pclk
# The domains are asynchronous. Synchronised control and held data are bounded to one core
# period, so a crossing value is settled before the far side samples it.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing: no hold relation between clk and pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# As above, from pclk into the core domain.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation between pclk and clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
