# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Flops without a scan twin, and the cells that the scan swap puts in later.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
# The platform's barred cells: half-pitch sizes crowd the pins.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
# Only the smallest gate is inferred; the others stay for the clock tree.
set_dont_use {ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
set_reset_inputs {rst_n presetn}

# Registers keep their names and their polarity, so the netlist pairs with the RTL register by register.
# As a block, the netlist also takes no power-up value for granted: with chosen power-up values
# the placed netlist could not be proved equal to the RTL from power-up within an hour.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -block
# Port registers stay on the ungated clock, so that their clock arrival is the tree's mean
# against which the port budgets count.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except {beat_data* pot_data* pot_exp* u_apb_regs.prdata*}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $::env(SYNTH_OUT)/stages
write_hints $::env(SYNTH_OUT)/hints

# RESULTS
report_results > $::env(SYNTH_OUT)/results.txt
report_cell_usage -flat > $::env(SYNTH_OUT)/cells.txt
report_estimate > $::env(SYNTH_OUT)/estimate.txt
report_checks -path_count 4 > $::env(SYNTH_OUT)/paths.txt
write_register_record $::env(SYNTH_OUT)/registers.tsv
write_netlist $::env(SYNTH_OUT)/$::env(SYNTH_TOP).v
