# ============================================================================
# taps.tcl : well taps and end caps
# ============================================================================

set stage_input 4_scan
source $::env(FLOW_DIR)/setup.tcl

# A tap every 25 um of row keeps each cell well inside the kit's 30 um.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 \
    -halo_width_y 2.16

save_stage 5_taps
