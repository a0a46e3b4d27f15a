# benxi_pcu tap cells

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_4_pins.odb

# Place taps within the kit's 25 um and end caps on every row
# Rows are cut 1 um above and below a macro, as far as the partitions'
# keep-out, so that four rows stay between the south edge and the partition
# row for the port buffers. With 2 um they were cut away, and the PHY port
# buffers stood up to 60 um from their pins.
set tap [lindex $::env(BENXI_VT) 0]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$tap -endcap_master TAPCELL_ASAP7_75t_$tap \
  -halo_width_x 2 -halo_width_y 1

save_stage 2_5_tap.odb
