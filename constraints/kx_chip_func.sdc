# kx_chip functional mode
set kx_mode func
source constraints/kx_chip.sdc
