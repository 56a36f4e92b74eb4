# Rows shorter than 14 um beside a macro would get no taps, so they are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2 -row_min_height 14
