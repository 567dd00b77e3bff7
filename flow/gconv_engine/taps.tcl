# Well taps and end caps in the spine rows
source [file dirname [info script]]/setup.tcl

read_db $build/3_pdn.odb

# Rows were cut around the partitions at the floorplan; taps every 25 um keep
# each cell well inside the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14
global_connect

write_db $build/4_taps.odb
