set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob build/flow/macros/*.lef]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# At 540 pixels across the picture stays under 300 KB.
save_image -width 540 $::env(PICTURE)
