# kx_core constraints
#
# kx_core_func.sdc and kx_core_shift.sdc set kx_mode and read this file; the flow reads it in func.
#
# Port budgets count from the mean register arrival of each port's clock (at_mean_arrival), and are
# derived from the chip's pin budgets by moving them across the pads. At the chip the clock and the data
# both pass an input pad, so the data pad adds and the clock pad subtracts. An output pad adds to the
# outside path, so it lowers the setup budget and raises the hold budget. With d_in and d_clk the
# sg13g2_IOPadIn pad-to-core delays, d_out the output pad delay into 10 pF, 5% derates and L the
# partition's own insertion delay (the mean register arrival, taken between 0 and 2.5 ns):
#
#   input  max  = chip max + d_in(slow, fall, late) - d_clk(slow, rise, early) - L(min)
#   input  min  = chip min + d_in(fast, early) - d_clk(fast, late) - L(max)
#   output max  = chip max + d_clk(slow, late) + d_out(slow, late) + L(max)
#   output min  = chip min + d_clk(fast, early) + d_out(fast, early) + L(min)
#
# The SPI inputs count from the falling edge but are captured on the rising one. The partition's clock keeps
# its edges half a period apart, while the pad delays the falling edge more than the rising one, so their
# budgets take d_clk of the rising edge as well.
#
# The routed tree lies well inside that range: line_clk registers arrive at 0.60 ns (fast) to 1.36 ns
# (slow) on average, spi_sclk registers at 0.37 to 0.85 ns.
#
# Pad delays from the IO Liberty (slow_1p08V_3p0V_125C, fast_1p32V_3p6V_m40C), in ns:
#
#   sg13g2_IOPadIn pad to p2c       slow rise 0.102 fall 0.739   fast rise 0.041 fall 0.307
#   sg13g2_IOPadOut16mA into 10 pF  slow 4.308                  fast 1.508
#   sg13g2_IOPadTriOut16mA, 10 pF   slow 4.446                  fast 0.838
#
# which give, rounded outwards:
#
#   in_data, in_fp       line_clk   max 13.0 + 0.776 - 0.097 - 0   = 13.7
#                                   min  2.0 + 0.039 - 0.043 - 2.5 = -0.6
#   out_data, out_fp     line_clk   max 13.7202 + 0.107 + 4.523 + 2.5 = 20.9
#                                   min  0.0 + 0.039 + 1.433 + 0   = 1.4
#   spi_mosi, spi_cs_n   spi_sclk   max 80.0 + 0.776 - 0.097 - 0   = 80.7  (from the falling edge)
#                                   min  0.0 + 0.039 - 0.043 - 2.5 = -2.6
#   spi_miso, _en        spi_sclk   max 80.0 + 0.107 + 4.668 + 2.5 = 87.3
#                                   min  0.0 + 0.039 + 0.796 + 0   = 0.8

if {[info exists kx_mode]} {
  set mode $kx_mode
} elseif {[info exists ::env(KX_MODE)]} {
  set mode $::env(KX_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} { error "kx_core.sdc: unknown mode $mode" }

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

# Pads at every port
# The partition's timing views are written without the driving cell, since write_timing_model would count
# it into every arc and the top times the pads itself.
if {![info exists kx_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Return the scan data pins of the chain head on an in_data pin: on its net, or behind the delay cell that
# the flow puts there after the clock tree
proc chain_heads {port} {
  set net [get_nets [get_full_name $port]]
  set heads [get_pins -quiet -of_objects $net -filter {lib_pin_name == SCD}]
  foreach pin [get_pins -quiet -of_objects $net -filter {lib_pin_name == A}] {
    set cell [get_cells -of_objects $pin]
    if {[string match {*scan_head_delay_*} [get_full_name $cell]]} {
      set delayed [get_nets -of_objects [get_pins -of_objects $cell -filter {direction == output}]]
      set heads [concat $heads [get_pins -quiet -of_objects $delayed -filter {lib_pin_name == SCD}]]
    }
  }
  return $heads
}

# Line receive
set line_inputs [get_ports {in_data[*] in_fp}]
set line [at_mean_arrival line_clk]
if {$mode eq "func"} {
  set_input_delay {*}$line -max 13.7 $line_inputs
  set_input_delay {*}$line -min -0.6 $line_inputs
} else {
  # In shift, in_data[k] is the scan input of chain k, which the tester times against the clock of that
  # chain. Reference each port to the clock of the chain head on its net; in_fp, and a port without a
  # head, stay on line_clk.
  set head_clock [dict create]
  foreach clock {clk line_clk spi_sclk} {
    foreach cell [all_registers -clock $clock] { dict set head_clock [get_full_name $cell] $clock }
  }
  set shift_inputs [dict create line_clk [get_ports in_fp]]
  foreach port [get_ports {in_data[*]}] {
    set clock line_clk
    foreach pin [chain_heads $port] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $head_clock $cell]} { set clock [dict get $head_clock $cell] }
    }
    dict lappend shift_inputs $clock $port
  }
  dict for {clock ports} $shift_inputs {
    set_input_delay {*}[at_mean_arrival $clock] -max 20.0 $ports
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $ports
  }
}

# Scan chain heads
# Chain k starts at in_data[k] on the SCD pin of its first flop, most of which are clocked by clk or
# spi_sclk. In func scan_en is held low, so no SCD pin is ever selected, but the scan flop's Liberty gives
# its SCD setup and hold arcs no SCE condition, so the case analysis leaves them timed. Disable those arcs on
# the 32 chain heads only, found on the in_data nets, since a line_clk input delay of 13.7 ns into a clk
# register can meet no crossing bound. The checks between flops inside a chain stay.
if {$mode eq "func"} {
  set chain_heads {}
  foreach port [get_ports {in_data[*]}] {
    set chain_heads [concat $chain_heads [chain_heads $port]]
  }
  if {[llength $chain_heads]} {
    set_disable_timing -from CLK -to SCD [get_cells -of_objects $chain_heads]
  }
}

# Line transmit
set line_outputs [get_ports {out_data[*] out_fp}]
if {$mode eq "func"} {
  set_output_delay {*}$line -max 20.9 $line_outputs
  set_output_delay {*}$line -min 1.4 $line_outputs
} else {
  set_output_delay {*}$line -max 20.0 $line_outputs
  set_output_delay {*}$line -min 0.0 $line_outputs
}

# Host interface
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set spi_outputs [get_ports {spi_miso spi_miso_en}]
set spi [at_mean_arrival spi_sclk]
if {$mode eq "func"} {
  # SPI mode 0: the host changes both inputs on the falling edge
  set_input_delay {*}$spi -clock_fall -max 80.7 $spi_inputs
  set_input_delay {*}$spi -clock_fall -min -2.6 $spi_inputs
  set_output_delay {*}$spi -max 87.3 $spi_outputs
  set_output_delay {*}$spi -min 0.8 $spi_outputs
  # spi_miso_en follows spi_cs_n without a register. Give that path 9 periods: spi_miso carries no defined
  # value before the 9th rising edge after spi_cs_n falls, the first turnaround bit of a read.
  set_multicycle_path -setup 9 -from [get_ports spi_cs_n] -to [get_ports spi_miso_en]
  set_multicycle_path -hold 8 -from [get_ports spi_cs_n] -to [get_ports spi_miso_en]
  # spi_cs_n is the SPI registers' asynchronous reset. It falls only while spi_sclk idles low, at least one
  # period after the last falling edge, so its release never meets a falling edge, as the budget from the
  # falling edge would have it. Leave out its removal check at the falling-edge registers.
  set_false_path -hold -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
} else {
  set_input_delay {*}$spi -max 20.0 $spi_inputs
  set_input_delay {*}$spi -min 0.0 $spi_inputs
  set_output_delay {*}$spi -max 20.0 $spi_outputs
  set_output_delay {*}$spi -min 0.0 $spi_outputs
}

# Reset and interrupt
if {$mode eq "func"} {
  # rst_n is asserted asynchronously and released through kx_reset_sync in the clk and line_clk domains, and
  # the SPI shifter takes it directly, so bound it like a crossing
  set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# irq_n is a level that the host samples at its own time, so bound its delay like a crossing
set_max_delay 8.5 -ignore_clock_latency -to [get_ports irq_n]
set_false_path -hold -to [get_ports irq_n]

# Crossings between clk and line_clk (one reference, unknown phase) and from the asynchronous spi_sclk.
# Each passes a kx_sync (Gray pointers, the command toggle) or carries data that is held while a
# synchronized pointer or toggle qualifies it. Each is bounded to one core period and has no hold check.

# Bound the input of every two-flop synchronizer's first stage
set sync_first_stage [get_pins -hierarchical {*u_sync_*/stage*/D}]
set_max_delay 8.5 -ignore_clock_latency -to $sync_first_stage
set_false_path -hold -to $sync_first_stage

# Bound receive FIFO words, read in clk only behind the synchronized write pointer
set receive_store [get_cells -hierarchical {u_line_rx/store*}]
set_max_delay 8.5 -ignore_clock_latency -from $receive_store -to [get_clocks clk]
set_false_path -hold -from $receive_store -to [get_clocks clk]

# Bound transmit FIFO words, read in line_clk only behind the synchronized write pointer. The bound ends
# on line_clk registers, not on the clock, so that in shift a store flop ending a chain is timed to out_data.
set transmit_store [get_cells -hierarchical {u_line_tx/store*}]
set transmit_readers [all_registers -clock line_clk -data_pins]
set_max_delay 8.5 -ignore_clock_latency -from $transmit_store -to $transmit_readers
set_false_path -hold -from $transmit_store -to $transmit_readers

# Bound the held SPI command word, taken in clk only after its toggle has passed u_sync_toggle
set command_word [get_cells -hierarchical {u_spi/cmd_write* u_spi/cmd_addr* u_spi/cmd_data*}]
set_max_delay 8.5 -ignore_clock_latency -from $command_word -to [get_clocks clk]
set_false_path -hold -from $command_word -to [get_clocks clk]

# Bound the read word, held in clk from the command's hand-off until the SPI shifter loads it
set spi_send [get_cells -hierarchical {u_spi/send*}]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to $spi_send
set_false_path -hold -from [get_clocks clk] -to $spi_send

# Bound the soft resets into the line-domain reset synchronizers, whose clear is asynchronous by design
set line_reset_clear [get_pins -hierarchical {u_line_reset/stage*/RESET_B u_rxf_line_reset/stage*/RESET_B u_txf_line_reset/stage*/RESET_B}]
if {$mode eq "func"} {
  set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to $line_reset_clear
  set_false_path -hold -from [get_clocks clk] -to $line_reset_clear
}
