include = "signoff/kx_core.limits.toml"
design = "designs/kx_core.json"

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
input_ns = [-0.5, 13.7]

[[timing.port]]
name = ["out_data*", "out_fp"]
modes = ["func"]
output_ns = [-1.5, 20.9]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [-2.5, 80.7]

[[timing.port]]
name = ["spi_miso", "spi_miso_en"]
modes = ["func"]
output_ns = [-0.9, 87.3]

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
