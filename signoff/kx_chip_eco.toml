include = "signoff/kx_chip.limits.toml"
design = "build/eco/source/design.json"

# Tool time-outs doubled: equivalence proofs of mutants ran past their limit while layout runs shared
# the machine
patience = 2

# Release 1.1: the 1.0 top around the partition's functional ECO. The top's RTL and netlist are those
# of 1.0, and only its GDS is merged again with the ECO's partition.
[files]
synth = "build/flow/results/ihp-sg13g2/kx_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kx_chip/eco_1_1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/kx_chip/eco_1_1/kx_chip.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/kx_chip/base/6_final.odb"
keep = ["netlist", "placement", "base_layers"]
reason = "only the partition inside the top changes"

# Targets of the ECO, derived in its run record
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "kx_core"
lef = "build/flow/results/ihp-sg13g2/kx_core/eco_1_1/views/kx_core.lef"
gds = "build/flow/results/ihp-sg13g2/kx_core/eco_1_1/6_final.gds"
lib = { slow_1p08V_125C = "build/flow/results/ihp-sg13g2/kx_core/eco_1_1/views/kx_core_slow_1p08V_125C.lib", typ_1p20V_25C = "build/flow/results/ihp-sg13g2/kx_core/eco_1_1/views/kx_core_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/flow/results/ihp-sg13g2/kx_core/eco_1_1/views/kx_core_fast_1p32V_m40C.lib" }
report = "build/signoff/kx_core_eco/report.json"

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

# Scan shift at 20 MHz, from the tester: inputs change 4 to 10 ns after the edge, outputs are strobed 10 ns
# before the next
[[timing.port]]
name = ["in_data*", "in_fp", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [4.0, 10.0]

[[timing.port]]
name = ["out_data*", "out_fp", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Board loads: 10 pF on the line outputs, 5 pF on the SPI data and the interrupt, which each run to
# one host input over a short trace
[[timing.port]]
name = ["out_data*", "out_fp"]
load_ff = 10000

[[timing.port]]
name = ["spi_miso", "irq_n"]
load_ff = 5000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Reset into the partition, whose own sign-off holds its synchronizers to the reset scheme
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
modes = ["func"]
reason = "the chip reset passes its pad straight to the partition, where every kx_reset_sync and the SPI domain's direct reset are listed and checked in the partition's own sign-off"

# Output pads into the board's loads
[[timing.macro_pin]]
name = ["u_pad_out_data_*.u_cell/pad", "u_pad_out_fp.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq_n.u_cell/pad"]
reason = "the board loads of 10 pF (5 pF on spi_miso and irq_n) lie above the 16 mA pads' Liberty limits of 2.1 to 6.5 pF and 1.2 ns, while the pads' delay and slew tables reach 10 pF (tri-state) and 15 pF, which cover them"
