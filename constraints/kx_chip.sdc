# kx_chip constraints
#
# kx_chip_func.sdc and kx_chip_shift.sdc set kx_mode and read this file; the flow reads it in func.
# Port budgets are the chip's own, against the pins: each clock is created on its pad's input port,
# so every delay counts from the clock edge at the package pin.

if {[info exists kx_mode]} {
  set mode $kx_mode
} elseif {[info exists ::env(KX_MODE)]} {
  set mode $::env(KX_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} { error "kx_chip.sdc: unknown mode $mode" }

# Clocks
if {$mode eq "func"} {
  create_clock -name clk -period 8.5734 [get_ports clk]
  create_clock -name line_clk -period 25.7202 [get_ports line_clk]
  create_clock -name spi_sclk -period 200.0 [get_ports spi_sclk]
} else {
  create_clock -name clk -period 50.0 [get_ports clk]
  create_clock -name line_clk -period 50.0 [get_ports line_clk]
  create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "func"} {
  # Hold test_mode and scan_en low, since the functional mode never shifts
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift with every clock gate open and every reset bypass driven from an inactive rst_n
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports rst_n]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10 [get_ports {out_data[*] out_fp}]
set_load 5 [get_ports {spi_miso irq_n}]

# Line receive and transmit
if {$mode eq "func"} {
  set_input_delay -clock line_clk -max 13.0 [get_ports {in_data[*] in_fp}]
  set_input_delay -clock line_clk -min 2.0 [get_ports {in_data[*] in_fp}]
  set_output_delay -clock line_clk -max 13.7202 [get_ports {out_data[*] out_fp}]
  set_output_delay -clock line_clk -min 0.0 [get_ports {out_data[*] out_fp}]
} else {
  # The tester changes every input 4 to 10 ns after the shift edge and strobes every output 10 ns before
  # the next one. Inputs must hold past the clock's insertion delay (3.2 ns to a chain head at the slow
  # corner), and chains that end on a falling-edge register launch their last bit mid-cycle.
  set_input_delay -clock line_clk -max 10.0 [get_ports {in_data[*] in_fp}]
  set_input_delay -clock line_clk -min 4.0 [get_ports {in_data[*] in_fp}]
  set_output_delay -clock line_clk -max 10.0 [get_ports {out_data[*] out_fp}]
  set_output_delay -clock line_clk -min 0.0 [get_ports {out_data[*] out_fp}]
}

# Host interface, 40% of the SPI period each way, and the tester's window of 4 to 10 ns in shift
# In mode 0 the host changes spi_mosi and spi_cs_n on the falling edge, so their budget counts from it.
if {$mode eq "func"} {
  set spi_budget [expr {0.4 * [get_property [get_clocks spi_sclk] period]}]
  set_input_delay -clock spi_sclk -clock_fall -max $spi_budget [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
} else {
  set spi_budget 10.0
  set_input_delay -clock spi_sclk -max $spi_budget [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock spi_sclk -min 4.0 [get_ports {spi_mosi spi_cs_n}]
}
set_output_delay -clock spi_sclk -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
if {$mode eq "func"} {
  # The pad's enable follows spi_cs_n without a register. Give that path 9 periods: spi_miso carries no
  # defined value before the 9th rising edge after spi_cs_n falls, the first turnaround bit of a read.
  set_multicycle_path -setup 9 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
  set_multicycle_path -hold 8 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
  # spi_cs_n is the SPI registers' asynchronous reset. It falls only while spi_sclk idles low, at least one
  # period after the last falling edge, so its release never meets a falling edge, as the budget from the
  # falling edge would have it. Leave out its removal check at the falling-edge registers.
  set_false_path -hold -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
}

# Reset and interrupt
if {$mode eq "func"} {
  # rst_n is asserted asynchronously and released through kx_reset_sync in the partition's clk and line_clk
  # domains, while the SPI shifter takes it directly, so bound it like a crossing. The bound is set on the
  # port, since the partition's pins are hierarchical in a flat run.
  set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# irq_n is a level that the host samples at its own time, so bound its delay like a crossing
set_max_delay 8.5 -ignore_clock_latency -to [get_ports irq_n]
set_false_path -hold -to [get_ports irq_n]
