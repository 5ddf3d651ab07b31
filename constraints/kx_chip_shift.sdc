# kx_chip scan shift mode
set kx_mode shift
source constraints/kx_chip.sdc
