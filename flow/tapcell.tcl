# TAPS AND ROW KEEP-OUTS
# Rows stop 1 um short of every macro, which leaves 6 um of rows in each 8 um pin channel.
# Taps every 25 um keep each cell within 12.5 um of one; the short rows in the channels get a
# tap at each end.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 \
    -halo_width_y 1.0
