# Rows and macro halos
source $::env(KX_ROOT)/flow/kx_core/setup.tcl

# Cut the rows under each macro and a halo around it, so no cell is placed against an SRAM edge
cut_rows -halo_width_x $::kx(halo) -halo_width_y $::kx(halo)
