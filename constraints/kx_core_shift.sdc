# kx_core scan shift mode
set kx_mode shift
source constraints/kx_core.sdc
