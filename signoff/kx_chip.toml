include = "signoff/kx_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/kx_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kx_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/kx_chip/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "kx_core"
lef = "build/flow/results/ihp-sg13g2/kx_core/base/kx_core.lef"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/kx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kx_chip_shift.sdc"]

# Scan shift at 20 MHz, from the tester
[[timing.port]]
name = ["in_data*", "in_fp", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = ["out_data*", "out_fp", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# Board loads: 10 pF on the line outputs and the SPI data, 5 pF on the interrupt
[[timing.port]]
name = ["spi_miso", "out_data*", "out_fp"]
load_ff = 10000

[[timing.port]]
name = "irq_n"
load_ff = 5000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
