# kx_core functional mode
set kx_mode func
source constraints/kx_core.sdc
