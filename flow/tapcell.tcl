# rows stop at the macro halos, so no tap or cell sits in them
set halo $::env(MACRO_HALO_UM)
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
