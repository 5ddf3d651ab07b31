include = "signoff/kx_core.limits.toml"
design = "designs/kx_core.json"

# Tool time-outs doubled: equivalence proofs of mutants ran past their limit while layout runs shared
# the machine
patience = 2

[files]
synth = "build/flow/results/ihp-sg13g2/kx_core/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kx_core/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/kx_core/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/kx_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kx_core_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and are stitched after global placement, and each chain's last flop replaces the tie-low input of its out_data scan mux"

# Partition port budgets, derived from the chip's pin budgets in constraints/kx_core.sdc
[[timing.port]]
name = ["in_data*", "in_fp"]
modes = ["func"]
input_ns = [-0.6, 13.7]

[[timing.port]]
name = ["out_data*", "out_fp"]
modes = ["func"]
output_ns = [1.4, 20.9]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [-2.6, 80.7]

[[timing.port]]
name = ["spi_miso", "spi_miso_en"]
modes = ["func"]
output_ns = [0.8, 87.3]

# Scan shift at 20 MHz, from the tester
[[timing.port]]
name = ["in_data*", "in_fp", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["out_data*", "out_fp", "spi_miso", "spi_miso_en"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# Pad cells drive the partition's inputs, and its outputs load a pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_line_rx.read_gray", "u_line_rx.read_binary[2]", "u_line_rx.write_gray", "u_line_rx.write_binary[2]", "u_line_tx.read_gray", "u_line_tx.write_gray", "u_line_tx.write_binary[2]", "u_spi.cmd_toggle"]
reason = "Gray pointers of the line FIFOs (synthesis shares each top bit with the binary count) and the SPI command toggle, each into a two-flop kx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_line_rx.store", "u_line_tx.store"]
reason = "FIFO words, read only behind the synchronized write pointer of their own FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_spi.cmd_write", "u_spi.cmd_addr", "u_spi.cmd_data"]
reason = "the SPI command word is held from its toggle until the next command, and clk takes it only after the toggle has passed u_sync_toggle"

[[crossing]]
scheme = "other"
from = ["u_regs.rd_data"]
to = ["u_spi.send"]
reason = "held data: the read word is written in clk after the command's hand-off and stays unchanged until the SPI shifter loads it, about 1.5 us later at the SPI clock rate"

[[crossing]]
scheme = "reset"
from = ["u_regs.ctrl_core_reset", "u_regs.ctrl_line_reset"]
modes = ["func"]
reason = "soft reset bits, each into the clear of a line-domain kx_reset_sync"

# The SPI domain has no free-running clock, so its flops are reset straight from the pins. rst_n and
# spi_cs_n are released while spi_sclk is idle: the host sends no command during reset, and spi_sclk
# starts only after spi_cs_n falls.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.cmd_toggle", "u_spi.cmd_write", "u_spi.cmd_addr", "u_spi.cmd_data", "u_spi.command", "u_spi.shift", "u_spi.send", "u_spi.count", "u_spi.spi_miso"]
modes = ["func"]
reason = "raw rst_n resets the SPI command word and toggle, and with spi_cs_n the SPI shifter, while spi_sclk is idle"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["func"]
reason = "spi_cs_n high holds the SPI shifter in reset asynchronously; it falls before the first spi_sclk edge of a command"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset, into the clear of every kx_reset_sync"

# The chip bench that tests the partition where it stands needs the pad cells' Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Margins that the base keeps for a metal fix: hold delay can go only where a spare delay cell lies, and
# the wires of a fix to its spares take setup
[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "setup_slack_ns"
min = 0.10
