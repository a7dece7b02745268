lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo_x -halo_width_y $halo_y
